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
reason = "asserted asynchronously, released through a two-stage synchronizer in its own domain"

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
reason = "FIFO words are written before the synchronized write pointer makes them visible to the reader"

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
