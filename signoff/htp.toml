# ------------------------------------------------------------------------------
# htp.toml : sign-off configuration of the HTP block
# ------------------------------------------------------------------------------

include  = ["signoff/htp.limits.toml", "signoff/htp.sources.toml"]
design   = "design.json"
patience = 3

# A run of the flow in another build folder is judged with -D work=FOLDER.
[vars]
work = "build/flow"

[files]
synth = "$work/results/ihp-sg13g2/htp/base/1_2_yosys.v"
odb   = "$work/results/ihp-sg13g2/htp/base/6_final.odb"
gds   = "$work/results/ihp-sg13g2/htp/base/6_final.gds"

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/htp_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/htp_shift.sdc"]

# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan chains are stitched in the layout; the RTL drives scan_out low"

# ------------------------------------------------------------------------------
# Crossings
# ------------------------------------------------------------------------------

[[crossing]]
scheme = "reset"
from   = ["rst_n", "ring_rst_n"]
modes  = ["func"]
reason = "asserted asynchronously, released through a two-stage synchronizer in its own domain. The registers that reach macro pins take the pixel reset re-timed by two more clk flip-flops (memory_capture, memory_stable of u_pixel_reset_sync), so the macro pins change only at clk edges when rst_n asserts"

[[crossing]]
scheme = "other"
from   = ["rst_n", "ring_rst_n"]
modes  = ["shift"]
reason = "in scan mode the ports drive the resets directly and the tester holds them inactive"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_bridge*request_write_gray*", "u_ring_bridge*request_read_gray*",
          "u_ring_bridge*response_write_gray*", "u_ring_bridge*response_read_gray*",
          "u_ring_bridge*request_write_binary[3]*", "u_ring_bridge*request_read_binary[3]*",
          "u_ring_bridge*response_write_binary[3]*", "u_ring_bridge*response_read_binary[3]*"]
reason = "Gray-coded FIFO pointers change one bit a push or pop; a clear moves them only while the clear handshake closes the other side. A Gray pointer's top bit equals the binary pointer's top bit, and synthesis keeps one register for both under the binary name"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_bridge*pixel_clear_request*", "u_ring_bridge*pixel_clear_ack*",
          "u_ring_bridge*ring_crossing_clear*", "u_ring_bridge*ring_clear_ack*"]
reason = "levels of the clear handshake, each held until the other side has answered. The ring side's request register carries the name of its output port ring_crossing_clear in the netlist"

[[crossing]]
scheme = "synchroniser"
from   = ["u_ring_bridge*pixel_idle_flag*"]
reason = "level; the clk domain reads idleness again before it touches a macro"

[[crossing]]
scheme = "qualified"
from   = ["u_ring_bridge*request_slot*", "u_ring_bridge*response_slot*"]
reason = "FIFO words are written before the synchronized write pointer makes them visible to the reader. The slots have no reset, so a reset of the writing side never changes a word that the reader may still pop before it sees the clear request"

# ------------------------------------------------------------------------------
# Power
# ------------------------------------------------------------------------------

[power]
workload = "test=workload"

# ------------------------------------------------------------------------------
# Mutants
# ------------------------------------------------------------------------------

# A mutant's select gate on the synchronizer's own clear puts one more
# combinational step between rst_n and every cleared flop. Verilator then
# applies the assertion one clock edge late, which the bench's reset checks
# report, so the unmutated design already fails.
[[mutants.keep]]
module = "htp_reset_sync"
reason = "its asynchronous assertion must reach the domain within the edge; the mutant harness delays it by a clock edge in simulation"

# ------------------------------------------------------------------------------
# Hand-off views
# ------------------------------------------------------------------------------

# The committed abstract and timing models must equal those that make views
# has just written from the final database.
[[rebuilt]]
committed = "views/htp.lef"
built     = "$work/results/ihp-sg13g2/htp/base/views/htp.lef"

[[rebuilt]]
committed = "views/htp_*.lib"
built     = "$work/results/ihp-sg13g2/htp/base/views/htp_*.lib"

# ------------------------------------------------------------------------------
# Faults of the own checks
# ------------------------------------------------------------------------------

# Each own check must fail on a fault planted in a copy of the project.
# The copy links the built files that a check reads from WORK_HOME
# (build/flow unless set) into build/faults/flow, and plant.sh replaces one
# link by a damaged file, so the build itself is never written. The final
# netlist, GDS, database and scan chain report exist only after make
# signoff, so the faults on them can run only in a full sign-off run.

# withdrawn shape in the final netlist (make signoff)
[[fault]]
name    = "withdrawn_netlist"
build   = "signoff/faults/plant.sh withdrawn_netlist"
command = "signoff/faults/link_build.sh results/6_final.v results/6_final.gds && make final-withdrawn WORK_HOME=build/faults/flow"
says    = "FAIL netlist"
needs   = ["$work/results/ihp-sg13g2/htp/base/6_final.v", "$work/results/ihp-sg13g2/htp/base/6_final.gds"]

# withdrawn shape in the final GDS (make signoff)
[[fault]]
name    = "withdrawn_gds"
build   = "signoff/faults/plant.sh withdrawn_gds"
command = "signoff/faults/link_build.sh results/6_final.v results/6_final.gds && make final-withdrawn WORK_HOME=build/faults/flow"
says    = "FAIL gds"
needs   = ["$work/results/ihp-sg13g2/htp/base/6_final.v", "$work/results/ihp-sg13g2/htp/base/6_final.gds"]

# scan register bypassed in the final netlist (make signoff)
[[fault]]
name    = "scan_register_bypassed"
build   = "signoff/faults/plant.sh scan_register_bypassed"
command = "signoff/faults/link_build.sh results/6_final.v reports/scan_chains.txt && make scan-shift WORK_HOME=build/faults/flow"
says    = "SCAN_SHIFT FAIL chain 0"
needs   = ["$work/results/ihp-sg13g2/htp/base/6_final.v"]

# control output without a reset value (RTL)
[[fault]]
patch   = "signoff/faults/reset_valid_unknown.patch"
command = "make reset-x"
says    = "RESET_X FAIL: dot_valid is unknown during reset"

# curve value registers cleared by the domain reset again (RTL)
[[fault]]
patch   = "signoff/faults/memory_reset_lost.patch"
command = "make memory-reset"
says    = "MEMORY_RESET FAIL"

# request slots cleared by the ring reset again (RTL)
[[fault]]
patch   = "signoff/faults/slot_reset_restored.patch"
command = "make crossing-reset"
says    = "CROSSING_RESET FAIL"

# lattice macro flipped at global placement
[[fault]]
name    = "macro_flipped"
build   = "signoff/faults/plant.sh macro_flipped"
command = "signoff/faults/link_build.sh results/3_3_place_gp.odb reports/synth_units.txt && make check-floorplan WORK_HOME=build/faults/flow"
says    = "MISS macro_lattice_b0_lo"
needs   = ["$work/results/ihp-sg13g2/htp/base/3_3_place_gp.odb"]

# two lattice macros abutting in the final database (make signoff)
[[fault]]
name    = "macros_abut"
build   = "signoff/faults/plant.sh macros_abut"
command = "signoff/faults/link_build.sh results/6_final.odb reports/synth_units.txt && make final-floorplan WORK_HOME=build/faults/flow"
says    = "MISS macro_gaps"
needs   = ["$work/results/ihp-sg13g2/htp/base/6_final.odb"]

# scan input left open in the final database (make signoff)
[[fault]]
name    = "scan_input_open"
build   = "signoff/faults/plant.sh scan_input_open"
command = "signoff/faults/link_build.sh results/6_final.odb reports/synth_units.txt && make final-floorplan WORK_HOME=build/faults/flow"
says    = "MISS scan_chains"
needs   = ["$work/results/ihp-sg13g2/htp/base/6_final.odb"]

# register left off the clock tree in the final database (make signoff)
[[fault]]
name    = "clock_pin_open"
build   = "signoff/faults/plant.sh clock_pin_open"
command = "signoff/faults/link_build.sh results/6_final.odb && make clock-skew WORK_HOME=build/faults/flow"
says    = "sinks without a propagated arrival"
needs   = ["$work/results/ihp-sg13g2/htp/base/6_final.odb"]

# committed feed point off the floorplan grid
[[fault]]
patch   = "signoff/faults/feed_point_moved.patch"
command = "signoff/faults/link_build.sh results/2_floorplan.odb && make check-sources WORK_HOME=build/faults/flow"
says    = "FAIL sources"
needs   = ["$work/results/ihp-sg13g2/htp/base/2_floorplan.odb"]
