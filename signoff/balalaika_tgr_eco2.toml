include = "signoff/balalaika_tgr.limits.toml"
design = "build/eco2/src/design.json"
patience = 4

# ECO 2, release 1.0.1: the repairs to release 1.0 (eco/eco2.patch), laid out
# from synthesis by the release flow. make eco2-src writes the patched sources
# and constraints that design.json and the modes name.
[vars]
variant = "eco2"

[files]
synth = "build/flow/results/asap7/balalaika_tgr/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/balalaika_tgr/$variant/6_final.odb"
gds = "build/flow/results/asap7/balalaika_tgr/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["build/eco2/src/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco2/src/constraints/shift.sdc"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/fakeram_256x128.v"]

# scan chains are stitched after placement
[[inserted]]
hold = { scan_enable = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "mux-D scan flip-flops are swapped in and stitched by the flow after global placement"

# Test ports have no budget in the specification. The project gives each chain
# 30% of its clock's period on either side of the block, in both modes.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.2823]
output_ns = [0.0, 0.2823]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# In shift mode every port keeps its functional delay or the test budget,
# whichever the SDC gives; none is looser than the tightest functional one.
[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [0.0, 0.2823]
output_ns = [0.0, 0.2823]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 5.0

# AHB-Lite transfer types are decoded from HTRANS[1] alone: NONSEQ and SEQ are
# handled alike, as are IDLE and BUSY.
[[allow]]
what = "unread_input"
names = ["ahb_htrans[0]"]
reason = "the slave treats SEQ as NONSEQ and BUSY as IDLE, so only HTRANS[1] is decoded"

# Clock-domain crossings
[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_core_n"]
to = ["u_reset_core.first_stage"]
reason = "the core reset is sampled by three plain flip-flops; in test mode the port acts directly"

[[crossing]]
scheme = "reset"
modes = ["func"]
from = ["rst_fab_n"]
to = ["u_reset_fab.first_stage"]
reason = "the fabric reset is sampled by three plain flip-flops; in test mode the port acts directly"

[[crossing]]
scheme = "synchroniser"
from = ["u_config.arm_sync.second_stage", "u_config.armed", "u_event_done.request", "u_event_drop.request", "u_event_recovered.request", "u_regs.arm", "u_regs.event_sync.second_stage", "u_regs.irq_level", "u_sequencer.core_busy"]
reason = "single-bit levels and request/acknowledge handshakes, each sampled by two flip-flops in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.last_iterations", "u_sequencer.last_converged"]
reason = "loaded in clk_core when recovery stops, before the recovered request rises, and held without reset until the next recovery stops; loaded in clk_fab on the synchronized rising edge of the recovered request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.tag", "u_regs.limit_m1", "u_regs.iti_byte[*].value"]
reason = "writable only while ARM and the core's returned ARM are both clear; the core copies them when its synchronized ARM is set"

# ECO 2 is a new layout of the repaired sources with the release flow, so the
# placement, tree and wiring are its own. What the top relies on stays as in
# release 1.0: ports, pins and their order, the outline and the M8 and M9
# supply layers with their vias. These are final once the release is placed,
# so its placed database is the start.
[frozen]
start = "build/flow/results/asap7/balalaika_tgr/base/3_place.odb"
keep = ["ports", "pins", "pin_order", "outline"]
layers = ["M8", "V7", "M9", "V8"]
reason = "ECO 2 is laid out again from synthesis; the block's abstract, its outline and the supply grid that the top connects to stay as released"

# ECO 2 targets: the repairs add no function, so the design is no larger than
# release 1.0 (62,979 cells synthesized, 11,478.7 um2 of standard cells). The
# SRAM checks' derate adds hold buffers at the SRAM inputs (10,075 at the
# clock tree stage against the release's 8,693), and these must fit in the
# area that release 1.0 used.
[[goal]]
figure = "synth_cells"
max = 62979

[[goal]]
figure = "cell_area_um2"
max = 11478.7
