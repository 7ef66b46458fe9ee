# Memories of A0 to E0: fourteen 512x64 banks of the product store and two 512x32 sign tables
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"
