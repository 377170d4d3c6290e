# the design's macros, modes, port budgets and crossings, shared by every configuration
# Each configuration includes its own limits, so that the compact derivative never reads 1.0's die area.

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["models/fakeregfile_32x46.sv"]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# The ready outputs go back to the sources that they pace, so each takes the budget of its stream's inputs.
[[timing.port]]
name = ["symbol_tready"]
modes = ["func"]
output_ns = [0.0, 0.32]

[[timing.port]]
name = ["error_tready"]
modes = ["func"]
output_ns = [0.0, 0.5]

# In functional mode scan_out only follows the last flop of its chain to the test pads beyond the south edge,
# and 100 ps covers the wire to them.
[[timing.port]]
name = ["scan_out"]
modes = ["func"]
output_ns = [0.0, 0.1]

# scan_in comes from the same test pads over the same wire
[[timing.port]]
name = ["scan_in"]
modes = ["func"]
input_ns = [0.0, 0.1]

# scan flops, scan_in and scan_out are wired in layout
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "every flop becomes a scan flop after synthesis and the chains are stitched by location after placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "reg_rst_n"]
modes = ["func"]
reason = "each reset passes through the two-stage reset synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "reg_rst_n"]
modes = ["shift"]
reason = "test_mode bypasses the reset synchronizers so that the tester drives both resets directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_register_port.request", "u_register_port.acknowledge"]
reason = "four-phase request and acknowledge of the register port, each through a two-flop sync_cell"

[[crossing]]
scheme = "qualified"
from = ["u_register_port.access_write", "u_register_port.access_addr", "u_register_port.access_wdata", "u_register_port.result"]
reason = "held stable while the handshake is open and taken only after the synchronized request or acknowledge"

[[allow]]
what = "unread_input"
names = [
  "symbol_tdata[10]", "symbol_tdata[11]", "symbol_tdata[12]", "symbol_tdata[13]", "symbol_tdata[14]", "symbol_tdata[15]",
  "error_tdata[9]", "error_tdata[10]", "error_tdata[11]", "error_tdata[12]", "error_tdata[13]", "error_tdata[14]",
  "error_tdata[15]",
]
reason = "reserved bits of the stream words, which the interface ignores"

# the workload's traffic window, after the table load at the start of the run
[power]
workload = "test=workload"
from_ns = "traffic_start_ns"
to_ns = "traffic_end_ns"

# deliberate bugs that the bench and the four-state run must catch
[[fault]]
name = "saturated_set_lost"
patch = "tests/faults/saturated_set_lost.patch"
fails = "bench"

[[fault]]
name = "saturated_clear_lost"
patch = "tests/faults/saturated_clear_lost.patch"
fails = "bench"

[[fault]]
name = "saturated_unqualified"
patch = "tests/faults/saturated_unqualified.patch"
fails = "bench"

[[fault]]
name = "coefficient_reset_lost"
patch = "tests/four_state/coefficient_reset.patch"
command = "scripts/four_state.sh"
says = "ERROR sample_tdata while sample_tvalid is high"

[[fault]]
name = "status_after_unloaded_error"
patch = "tests/four_state/unloaded_error.patch"
command = "scripts/four_state.sh"
says = "ERROR reg_rdata while reg_ack is high"
