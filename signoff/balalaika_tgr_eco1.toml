include = "signoff/balalaika_tgr.limits.toml"
design = "build/eco1/src/design.json"
patience = 4

# ECO 1, release 1.1: the drop count crossing, applied to the routed release 1.0
# database (eco/eco1.patch, eco/eco1.tcl). make eco1-src writes the patched
# sources that design.json names.
[vars]
variant = "eco1"

[files]
synth = "build/flow/results/asap7/balalaika_tgr/$variant/1_2_yosys.v"
odb = "build/flow/results/asap7/balalaika_tgr/$variant/6_final.odb"
gds = "build/flow/results/asap7/balalaika_tgr/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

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
from = ["u_config.arm_sync.second_stage", "u_config.armed", "u_event_done.request", "u_event_drop.request", "u_event_recovered.request", "u_regs.arm", "u_regs.event_sync.second_stage", "u_regs.drop_sync.second_stage", "u_regs.irq_level", "u_sequencer.core_busy"]
reason = "single-bit levels and request/acknowledge handshakes, each sampled by two flip-flops in the receiving domain"

[[crossing]]
scheme = "qualified"
from = ["u_sequencer.last_iterations", "u_sequencer.last_converged"]
reason = "held in clk_core from before the done request until the next event, and loaded in clk_fab when the synchronized request arrives"

[[crossing]]
scheme = "qualified"
from = ["u_regs.tag", "u_regs.limit_m1", "u_regs.iti_byte[*].value"]
reason = "writable only while ARM and the core's returned ARM are both clear; the core copies them when its synchronized ARM is set"

[[crossing]]
scheme = "qualified"
from = ["u_event_drop.count"]
reason = "loaded in clk_core only when the drop request rises and held until the acknowledge has risen and fallen; clk_fab adds it to DROPPED on the synchronized rising edge of the request"

# The ECO starts from the routed release 1.0 database and keeps its ports, pins
# and their order, outline, placement and clock tree, and the M8 and M9 supply
# layers with their vias. Only the cells that the patch removes and adds may
# differ.
[frozen]
start = "build/flow/results/asap7/balalaika_tgr/base/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
layers = ["M8", "V7", "M9", "V8"]
except = [
  # added flops, new sinks of the clock tree: the carried count, the pending
  # count and the drop synchronizer (the new gates and the repair's buffers,
  # all named eco1_*, are added cells, which the kept aspects allow)
  "u_event_drop.count*", "u_event_drop.pending*", "u_regs.drop_sync.*",
  # removed: the release's one-bit pending flag (also under the pattern above)
  # and the drop bit of the shared event synchronizer
  "u_regs.event_sync.first_stage*2*", "u_regs.event_sync.second_stage*2*",
  # removed: gates of the release cones of the rewired registers, left without
  # loads once those registers read their new cones
  "_056918_", "_097705_", "_097706_", "_097707_", "_097708_", "_097709_", "_097710_", "_097711_",
  "_097712_", "_097713_", "_097715_", "_097716_", "_097717_", "_097718_", "_097719_", "_097720_",
  "_097721_", "_097722_", "_097723_", "_097724_", "_097725_", "_097726_", "_097727_", "_097728_",
  "_097729_", "_097730_", "_097731_", "_097732_", "_097733_", "_097734_", "_097735_", "_097736_",
  "_097737_", "_097738_", "_097739_", "_097740_", "_097742_", "_097743_", "_097744_", "_097745_",
  "_097746_", "_097747_", "_097748_", "_097749_", "_097750_", "_097751_", "_097752_", "_103660_",
  "_103661_", "_103682_", "_103683_", "_103684_", "_103685_", "_103686_", "_103687_", "_103688_",
  "_103716_", "_103717_", "_103718_", "_103719_", "_103720_", "_103721_", "_103722_",
]
reason = "ECO 1 adds the drop count port's registers, the drop synchronizer and the new cones of the registers that read them, and removes the flops and gates that the patch replaces; every other cell stays in place"

# ECO 1 targets (derivations in runs/12_eco1.rst): the patch's synthesis adds
# 164 gates and 12 flops and the hold repair 3 buffers; the sweep removes 63
# gates and the patch 3 flops; no start cell moves. The trial route on a
# scratch copy rerouted 90 nets whose pins changed and 84 neighbours near new
# cells, and the edit made 179 nets and removed 66: 419 nets in all.
[[goal]]
figure = "cells_added"
max = 179

[[goal]]
figure = "cells_removed"
max = 66

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 419
