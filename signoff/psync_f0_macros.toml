# Memories of F0: seven 1024x64 banks of the product store and the two 512x32 sign tables
[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
