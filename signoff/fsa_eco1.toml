include = "signoff/fsa.limits.toml"
design = "eco/design.json"
patience = 4

# clk_cfg comes from the same divider as clk_core, 1:2 with rising edges aligned
related_clocks = [["clk_cfg", "clk_core"]]

# the functional change on the routed start database; -D stage=5_8_fix judges an earlier stage
[vars]
stage = "6_final"
start = "build/flow/results/ihp-sg13g2/fsa/base"
results = "build/flow/results/ihp-sg13g2/fsa/eco1"

[files]
synth = "$results/1_2_yosys.v"
odb = "$results/$stage.odb"
gds = "$results/6_final.gds"

# As for the start database, drc runs without the kit's extra rules
[decks]
extra_rules = false

[timing]
max_slew_ns = 0.87

# the change's own constraints, which make eco-sources writes from eco/sdc.patch
[[mode]]
name = "func"
sdc = ["build/eco1/src/flow/fsa/func.sdc"]

[[mode]]
name = "shift"
sdc = ["build/eco1/src/flow/fsa/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after placement"

[[allow]]
what = "constant_output"
names = ["cfg_bresp[0]", "cfg_rresp"]
reason = "every read response and the low bit of every write response are OKAY by the interface specification, and only a START_ROW write during a link reset sets cfg_bresp[1] (SLVERR)"

[[allow]]
what = "unread_input"
names = ["cfg_araddr[0]", "cfg_araddr[1]", "cfg_awaddr[0]", "cfg_awaddr[1]"]
reason = "registers are 32-bit words at word-aligned addresses, so the byte address bits select nothing"

[[allow]]
what = "unread_input"
names = ["cfg_wdata[24]", "cfg_wdata[25]", "cfg_wdata[26]", "cfg_wdata[27]", "cfg_wdata[28]", "cfg_wdata[29]", "cfg_wdata[30]", "cfg_wdata[31]", "cfg_wstrb[3]"]
reason = "no writable register has bits above 23 (START_ROW is 24 bits, CTRL one), so the top byte and its strobe are ignored"

[[crossing]]
scheme = "synchroniser"
from = ["u_ingest.u_fifo.wr_gray", "u_ingest.u_fifo.rd_gray", "u_ingest.u_fifo.wr_idle", "u_ingest.u_fifo.rd_idle", "u_ingest.u_fifo.wr_ack", "u_fill.in_reset_seen", "u_channel*.u_fifo.wr_gray", "u_channel*.u_fifo.rd_gray", "u_channel*.u_fifo.wr_binary[4]", "u_channel*.u_fifo.rd_binary[4]", "u_channel*.u_fifo.wr_idle", "u_channel*.u_fifo.rd_idle", "u_channel*.u_fifo.wr_ack", "u_channel*.u_fifo.rd_ack", "u_channel*.open_toggle", "u_channel*.open_ack", "u_channel*.sent_toggle"]
reason = "Gray-coded FIFO pointers (the top binary bit equals the top Gray bit and is merged with it), the FIFO flush handshake levels (the fill's copy of the ingest reset level is merged with the read side's acknowledge), and the channel page-open and page-sent toggles, each into a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ingest.u_fifo.storage", "u_channel*.u_fifo.storage"]
reason = "FIFO words are read from the storage flops only at entries that the synchronized write pointer shows as written, at least two edges after the write"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_reset_core.stage1"]
modes = ["func"]
reason = "captured asynchronously by the first stage and taken into clk_cfg through two further stages, from which the clk_core domain and link resets are asserted and released at clk_cfg edges"

[[crossing]]
scheme = "reset"
from = ["rst_cfg_n"]
to = ["u_reset_cfg.stage1"]
modes = ["func"]
reason = "captured asynchronously by the first stage and taken into clk_cfg through two further stages, from which the clk_cfg domain and link resets are asserted and released at clk_cfg edges"

[[crossing]]
scheme = "reset"
from = ["rst_in_n"]
to = ["u_reset_in.stage1", "u_reset_in.stage2"]
modes = ["func"]
reason = "asserted asynchronously, released through the clk_in reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_nand_n"]
to = ["u_reset_nand.stage1", "u_reset_nand.stage2"]
modes = ["func"]
reason = "asserted asynchronously, released through the clk_nand reset synchronizer"

# Start database and what the change may alter in it
[frozen]
start = "$start/6_final.odb"
keep = ["placement", "pins", "pin_order", "outline", "clock_tree"]
except = [
  # START_ROW byte enables, replaced by the patched enables that refuse a write during a link reset
  "_28147_", "_28148_", "_28149_", "_28328_",
  # link reset logic and the four link synchronizer flops, replaced by the AND of the two domain resets
  "_28400_", "_28401_", "_28402_", "_28403_", "_28404_", "u_reset_link_cfg.stage*", "u_reset_link_core.stage*",
  # tie of cfg_bresp[1], which the write error flop now drives
  "_52013__2",
  # delay cells on the clears of the old clk_cfg synchronizer, whose second stage lost its clear
  "reset_cfg_hold*",
  # a hold buffer and a buffer whose only loads were removed
  "hold25645", "place23157",
  # clk_core reset synchronizer, rebuilt in clk_cfg beside the configuration synchronizer
  "u_reset_core.stage*",
  # clk_core leaf whose only sinks were the old clk_core reset synchronizer; it keeps its dummy load
  "clkbuf_leaf_61_clk_core_tap9_out",
  # new clk_cfg sinks: the configuration synchronizer's third stage and the write error flop
  "u_reset_cfg.stage3*", "u_config.write_error*",
  # old page_open and page_cut logic of both channels, replaced by the cut judged from the surviving sent toggle
  "_28116_", "_28117_", "_28118_", "_28131_", "_28132_", "_28133_", "place19820", "place19817",
  # old page-sent toggle logic of both channels, whose clear now comes from the FIFO flush
  "_47168_", "_47169_", "_47170_", "_47171_", "_47372_", "_47373_", "_47374_", "_47375_", "place19947",
  # new clk_core sinks of the channel output mend: the drop counts and the cut-judged flops
  "u_channel*.drop_count*", "u_channel*.cut_judged*",
]
reason = "the listed cells lose their task in the functional change, and the listed sinks are added, removed or re-clocked by it (doc/design_review.rst, C1 to C4 and N1, N2)"

# Size of the change, derived in runs/34-record-hold.rst
# The edit adds about 446 cells and removes 39 start cells, 22 more added
# than in run 32: the ten gates that hold the record push and 12 more in
# cones that the new synthesis shapes differently (run 34). No start cell may
# move but u_reset_core.stage1, rebuilt in clk_cfg under its old name. Run
# 32's second repair added 151 cells, so 627 leaves about 5% beyond 597, and
# the router may move kept nets up to 10% beyond run 32's 1,119 and the 29
# more nets that the edit touched in run 34.
[[goal]]
figure = "cells_added"
max = 627

[[goal]]
figure = "cells_removed"
max = 39

[[goal]]
figure = "cells_moved"
max = 1

[[goal]]
figure = "nets_rerouted"
max = 1263
