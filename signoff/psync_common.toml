# Port budgets, crossings and scan of every revision. The modes, which carry each
# level's core period, and the memories stand in the level's own files.

# Port budgets that the specification leaves to the implementation. Clock and reset
# pins have the drivers of the other pins. In shift the tester drives and strobes every
# data pin at the scan budget, and in function the scan pins take the budget of the
# configuration pins beside them on the east edge.
[[timing.port]]
name = "clk_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "rst_*"
driver = "sg13g2_buf_2"

[[timing.port]]
name = "fft_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "bs_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "res_*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "cfg_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 30

[[timing.port]]
name = "fe_*"
modes = ["shift"]
output_ns = [0.0, 10.0]
driver = "sg13g2_buf_2"
load_ff = 20

[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 4.6]
output_ns = [0.0, 4.6]
driver = "sg13g2_buf_2"
load_ff = 20

# correction handshake
[[crossing]]
scheme = "synchroniser"
from = ["u_cdc.request", "u_cdc.acknowledge"]
reason = "four-phase request and acknowledge of the correction words, each into a two-flop synchronizer of the receiving clock"

[[crossing]]
scheme = "qualified"
from = ["u_cdc.hold_freq", "u_cdc.hold_time"]
reason = "held correction words, stable from the request until the acknowledge returns and loaded by clk_fe on the rise of its synchronized request"

# resets
[[crossing]]
scheme = "reset"
from = ["rst_core_n", "rst_fe_n"]
modes = ["func"]
reason = "asynchronous assert at the ports, released through the two-flop reset synchronizer of each domain"

[[crossing]]
scheme = "other"
from = ["rst_core_n", "rst_fe_n"]
modes = ["shift"]
reason = "test_mode takes the reset ports around their synchronizers, and the tester holds them high while it shifts"

# scan
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan flops are swapped in after the floorplan and the chains are stitched after the first global placement, while the RTL ties scan_out low and leaves scan_in unread"
