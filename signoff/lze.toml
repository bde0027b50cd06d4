include = ["signoff/lze.limits.toml", "signoff/lze.power.toml"]
design = "design.json"
patience = 4

# the flow's folder, moved like the Makefile's BUILD with -D build=...
[vars]
build = "build/flow"

[files]
synth = "$build/synth/lze.v"
odb = "$build/final/lze.odb"
gds = "$build/final/lze.gds"

[[mode]]
name = "func"
sdc = ["constraints/lze_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/lze_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/lze_capture.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/lze_sram_fault_pkg.sv", "tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/lze_sram_fault_pkg.sv", "tb/macros/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_256x256"
model = ["tb/lze_sram_fault_pkg.sv", "tb/macros/fakeram7_256x256.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/lze_sram_fault_pkg.sv", "tb/macros/fakeregfile_64x64.sv"]

# The phase counter runs on tclk whatever the mode, so tclk and its phases exist in func too,
# bound to their test periods.
[[timing.clock]]
name = ["tclk"]
modes = ["func"]
period_ns = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name = ["tclk_phase*"]
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.075]

# In func the scan ports are plain ports on clk, held to the input stream's budget. The func SDC takes
# scan_in's setup to the SI pins out, since scan_en is low there, and keeps its hold.
[[timing.port]]
name = ["scan_*"]
modes = ["func"]
input_ns = [0.0, 0.5]
output_ns = [0.0, 0.5]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement, so scan_in is unread and scan_out tied low in the RTL"

# views kept with the release, held to every build
[[rebuilt]]
committed = "views/lze.lef"
built = "$build/views/lze.lef"

[[rebuilt]]
committed = "views/lze_pins.csv"
built = "$build/views/lze_pins.csv"

[[rebuilt]]
committed = "views/lze_spares.csv"
built = "$build/views/lze_spares.csv"

[[rebuilt]]
committed = "views/lze_slow.lib"
built = "$build/views/lze_slow.lib"

[[rebuilt]]
committed = "views/lze_typical.lib"
built = "$build/views/lze_typical.lib"

[[rebuilt]]
committed = "views/lze_fast.lib"
built = "$build/views/lze_fast.lib"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "DLLx1 lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["apb_pprot"]
reason = "the register map has no privileged or secure space, so APB4 protection is ignored"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_rst_sync.first_stage"]
reason = "rst_n reaches the clk domain only through its two-flop synchroniser, and every register resets synchronously"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_preset_sync.first_stage"]
reason = "presetn reaches the pclk domain only through its two-flop synchroniser, and every register resets synchronously"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb.request", "u_apb.u_engine.acknowledge"]
reason = "level request and acknowledge of the APB handshake, each through a two-flop lze_sync"

[[crossing]]
scheme = "qualified"
from = ["u_apb.request_index", "u_apb.request_one_background"]
reason = "the request payload is held from before the request rises until the acknowledge returns, and the clk side takes it when its synchronised request rises"

[[crossing]]
scheme = "qualified"
from = ["u_apb.u_engine.response"]
reason = "the response word is held from before the acknowledge rises until the request falls, and the pclk side takes it when its synchronised acknowledge rises"

[[crossing]]
scheme = "other"
from = ["*"]
to = ["scan_out"]
modes = ["func"]
reason = "scan_out carries chain data only in shift; in func it shows the last register of its chain, which may be a pclk register"

# faults in the fail bit and identity of interface revision 2
[[fault]]
patch = "tests/faults/fail_without_macro0.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/fail_in_every_register.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/id_revision_3.patch"
fails = "bench"

# faults in the mends of engine_busy and BLOCKS_IN
[[fault]]
patch = "tests/faults/busy_without_held_beat.patch"
fails = "bench"

[[fault]]
patch = "tests/faults/blocks_in_when_written.patch"
fails = "bench"

# a rep of exactly the nice length ends the search (case nice_length_order, fourth block)
[[fault]]
patch = "tests/faults/rep_nice_length_strict.patch"
fails = "bench"
