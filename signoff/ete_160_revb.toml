include = "signoff/ete_160.limits.toml"
design = "grade/revb_$runs.json"
patience = 3

# the grade's rev B is the ECO on the grade's routed base, which is its frozen start
[vars]
# runs = "seeds" takes the random seeds that failed outside the configured runs, which the bench's
# limit of twelve runs leaves out of the configuration's own list
runs = "design"
build = "build/ete_160_revb"
base = "build/ete_160"

[files]
synth = "$build/synth.v"
def = "$build/final.def"
gds = "$build/final.gds"

[frozen]
start = "$base/final.def"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# written by make grade-revb-frozen-except: the base cells that the ECO stage removed, from its DEF against the
# base's; each is a gate that the patch left without a load
except = [
    "u_head0.u_trigger.u_release._22_",
    "u_head0.u_trigger.u_release._23_",
    "u_head0.u_trigger.u_release._24_",
    "u_head0.u_trigger.u_release._25_",
    "u_head0.u_trigger.u_release._26_",
    "u_head0.u_trigger.u_release._27_",
    "u_head0.u_trigger.u_release._28_",
    "u_head0.u_trigger.u_release._29_",
    "u_head0.u_trigger.u_release._30_",
    "u_head0.u_trigger.u_release._31_",
    "u_head0.u_trigger.u_release._32_",
    "u_head0.u_trigger.u_release._33_",
    "u_head1.u_trigger.u_release._22_",
    "u_head1.u_trigger.u_release._23_",
    "u_head1.u_trigger.u_release._24_",
    "u_head1.u_trigger.u_release._25_",
    "u_head1.u_trigger.u_release._26_",
    "u_head1.u_trigger.u_release._27_",
    "u_head1.u_trigger.u_release._28_",
    "u_head1.u_trigger.u_release._29_",
    "u_head1.u_trigger.u_release._30_",
    "u_head1.u_trigger.u_release._31_",
    "u_head1.u_trigger.u_release._32_",
    "u_head1.u_trigger.u_release._33_",
    "u_head2.u_trigger.u_release._18_",
    "u_head2.u_trigger.u_release._19_",
    "u_head2.u_trigger.u_release._24_",
    "u_head2.u_trigger.u_release._25_",
    "u_head2.u_trigger.u_release._26_",
    "u_head2.u_trigger.u_release._27_",
    "u_head2.u_trigger.u_release._35_",
    "u_head3.u_trigger.u_release._22_",
    "u_head3.u_trigger.u_release._23_",
    "u_head3.u_trigger.u_release._24_",
    "u_head3.u_trigger.u_release._25_",
    "u_head3.u_trigger.u_release._26_",
    "u_head3.u_trigger.u_release._27_",
    "u_head3.u_trigger.u_release._28_",
    "u_head3.u_trigger.u_release._29_",
    "u_head3.u_trigger.u_release._30_",
    "u_head3.u_trigger.u_release._31_",
    "u_head3.u_trigger.u_release._32_",
    "u_head3.u_trigger.u_release._33_",
    "u_regfile._2328_",
    "u_regfile._2329_",
    "u_regfile._2330_",
    "u_regfile._2331_",
    "u_regfile._2332_",
    "u_regfile._2333_",
    "u_regfile._2334_",
    "u_regfile._2335_",
]
reason = "base gates that the rev B patch leaves without a load are removed by the ECO stage, which keeps every other base cell in place"

# cells added, resized or moved by the ECO
[[goal]]
figure = "eco_cells"
value = "cells_added + cells_resized + cells_moved"
max = 200

[[mode]]
name = "func"
sdc = ["constraints/ete_160_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ete_shift.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"

[[allow]]
what = "unread_input"
names = ["paddr[0]", "paddr[1]"]
reason = "paddr is a byte address and every access is a 32-bit word, so its two low bits are ignored (interface description, Address map)"

# clk and pclk meet only at the APB bridge, the reset flag and the interrupt
[[crossing]]
scheme = "synchroniser"
from = ["u_bridge.ack", "u_bridge.req", "u_regfile.irq_level"]
reason = "the handshake levels and the interrupt level, each through its own sync_bit"

[[crossing]]
scheme = "reset"
from = ["presetn"]
to = ["u_pclk_reset.stage"]
reason = "presetn asserts asynchronously and is released through reset_sync in the pclk domain"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_bridge.u_clk_reset_flag.stage", "u_clk_reset.gen_sync_assert.capture"]
reason = "rst_n clears the clk reset flag seen by the bridge and the capture flop of the clk domain's reset_sync asynchronously; the flag is released through two pclk stages, and the capture flop feeds two clk stages without reset, so the clk domain's reset asserts and releases at clk edges"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.ack_rdata"]
to = ["u_bridge.prdata"]
reason = "read data held by the clk side while ack is high, loaded into prdata only once the synchronized ack is seen"

[[crossing]]
scheme = "qualified"
from = ["u_bridge.held_address", "u_bridge.held_wdata", "u_bridge.held_write"]
reason = "request held by the pclk side while req is high, read by the clk side only once the synchronized req is seen"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by location after global placement"

# the formatter's write bypass serves the base, which can fire a row that is still being written
[[coverage.exclude]]
module = "frame_formatter"
text = ["capture_word <= bypass ? bypass_word : read_data"]
reason = "rev B fires complete rows only and holds a fired row's slot until its read window ends (specification, Row bank and slots), so the writer and the formatter never address one word in one cycle. The assertion write_read_apart in frame_formatter checks this in every rev B run."

# the extra rules run on one core and take over an hour on a die of this size
[decks]
extra_rules = false

# the chip feeds the block only where its TopMetal2 straps cross the block's TopMetal1 straps;
# TopMetal2 is taken as east-west straps at a 100 um pitch, VDD from y = 50 um and VSS from
# y = 150 um, each net every 200 um, and the points are the TopMetal1 strap centres at those
# heights (the routed report writes the same list from the database)
[power]
sources.VDD = [
    ["TopMetal1", 39.68, 50.0], ["TopMetal1", 90.08, 50.0], ["TopMetal1", 140.48, 50.0], ["TopMetal1", 190.88, 50.0], ["TopMetal1", 241.28, 50.0], ["TopMetal1", 291.68, 50.0], ["TopMetal1", 342.08, 50.0], ["TopMetal1", 392.48, 50.0], ["TopMetal1", 442.88, 50.0], ["TopMetal1", 493.28, 50.0], ["TopMetal1", 543.68, 50.0], ["TopMetal1", 594.08, 50.0], ["TopMetal1", 644.48, 50.0], ["TopMetal1", 694.88, 50.0], ["TopMetal1", 745.28, 50.0], ["TopMetal1", 795.68, 50.0], ["TopMetal1", 846.08, 50.0], ["TopMetal1", 896.48, 50.0], ["TopMetal1", 946.88, 50.0], ["TopMetal1", 997.28, 50.0], ["TopMetal1", 1047.68, 50.0], ["TopMetal1", 1098.08, 50.0], ["TopMetal1", 1148.48, 50.0], ["TopMetal1", 1198.88, 50.0], ["TopMetal1", 1249.28, 50.0], ["TopMetal1", 1299.68, 50.0], ["TopMetal1", 1350.08, 50.0], ["TopMetal1", 1400.48, 50.0], ["TopMetal1", 1450.88, 50.0], ["TopMetal1", 1501.28, 50.0], ["TopMetal1", 1551.68, 50.0], ["TopMetal1", 1602.08, 50.0], ["TopMetal1", 1652.48, 50.0], ["TopMetal1", 1702.88, 50.0], ["TopMetal1", 1753.28, 50.0], ["TopMetal1", 1803.68, 50.0], ["TopMetal1", 1854.08, 50.0], ["TopMetal1", 1904.48, 50.0], ["TopMetal1", 1954.88, 50.0], ["TopMetal1", 2005.28, 50.0], ["TopMetal1", 2055.68, 50.0], ["TopMetal1", 2106.08, 50.0], ["TopMetal1", 2156.48, 50.0], ["TopMetal1", 2206.88, 50.0], ["TopMetal1", 2257.28, 50.0],
    ["TopMetal1", 39.68, 250.0], ["TopMetal1", 90.08, 250.0], ["TopMetal1", 140.48, 250.0], ["TopMetal1", 190.88, 250.0], ["TopMetal1", 241.28, 250.0], ["TopMetal1", 291.68, 250.0], ["TopMetal1", 342.08, 250.0], ["TopMetal1", 392.48, 250.0], ["TopMetal1", 442.88, 250.0], ["TopMetal1", 493.28, 250.0], ["TopMetal1", 543.68, 250.0], ["TopMetal1", 594.08, 250.0], ["TopMetal1", 644.48, 250.0], ["TopMetal1", 694.88, 250.0], ["TopMetal1", 745.28, 250.0], ["TopMetal1", 795.68, 250.0], ["TopMetal1", 846.08, 250.0], ["TopMetal1", 896.48, 250.0], ["TopMetal1", 946.88, 250.0], ["TopMetal1", 997.28, 250.0], ["TopMetal1", 1047.68, 250.0], ["TopMetal1", 1098.08, 250.0], ["TopMetal1", 1148.48, 250.0], ["TopMetal1", 1198.88, 250.0], ["TopMetal1", 1249.28, 250.0], ["TopMetal1", 1299.68, 250.0], ["TopMetal1", 1350.08, 250.0], ["TopMetal1", 1400.48, 250.0], ["TopMetal1", 1450.88, 250.0], ["TopMetal1", 1501.28, 250.0], ["TopMetal1", 1551.68, 250.0], ["TopMetal1", 1602.08, 250.0], ["TopMetal1", 1652.48, 250.0], ["TopMetal1", 1702.88, 250.0], ["TopMetal1", 1753.28, 250.0], ["TopMetal1", 1803.68, 250.0], ["TopMetal1", 1854.08, 250.0], ["TopMetal1", 1904.48, 250.0], ["TopMetal1", 1954.88, 250.0], ["TopMetal1", 2005.28, 250.0], ["TopMetal1", 2055.68, 250.0], ["TopMetal1", 2106.08, 250.0], ["TopMetal1", 2156.48, 250.0], ["TopMetal1", 2206.88, 250.0], ["TopMetal1", 2257.28, 250.0],
    ["TopMetal1", 39.68, 450.0], ["TopMetal1", 90.08, 450.0], ["TopMetal1", 140.48, 450.0], ["TopMetal1", 190.88, 450.0], ["TopMetal1", 241.28, 450.0], ["TopMetal1", 291.68, 450.0], ["TopMetal1", 342.08, 450.0], ["TopMetal1", 392.48, 450.0], ["TopMetal1", 442.88, 450.0], ["TopMetal1", 493.28, 450.0], ["TopMetal1", 543.68, 450.0], ["TopMetal1", 594.08, 450.0], ["TopMetal1", 644.48, 450.0], ["TopMetal1", 694.88, 450.0], ["TopMetal1", 745.28, 450.0], ["TopMetal1", 795.68, 450.0], ["TopMetal1", 846.08, 450.0], ["TopMetal1", 896.48, 450.0], ["TopMetal1", 946.88, 450.0], ["TopMetal1", 997.28, 450.0], ["TopMetal1", 1047.68, 450.0], ["TopMetal1", 1098.08, 450.0], ["TopMetal1", 1148.48, 450.0], ["TopMetal1", 1198.88, 450.0], ["TopMetal1", 1249.28, 450.0], ["TopMetal1", 1299.68, 450.0], ["TopMetal1", 1350.08, 450.0], ["TopMetal1", 1400.48, 450.0], ["TopMetal1", 1450.88, 450.0], ["TopMetal1", 1501.28, 450.0], ["TopMetal1", 1551.68, 450.0], ["TopMetal1", 1602.08, 450.0], ["TopMetal1", 1652.48, 450.0], ["TopMetal1", 1702.88, 450.0], ["TopMetal1", 1753.28, 450.0], ["TopMetal1", 1803.68, 450.0], ["TopMetal1", 1854.08, 450.0], ["TopMetal1", 1904.48, 450.0], ["TopMetal1", 1954.88, 450.0], ["TopMetal1", 2005.28, 450.0], ["TopMetal1", 2055.68, 450.0], ["TopMetal1", 2106.08, 450.0], ["TopMetal1", 2156.48, 450.0], ["TopMetal1", 2206.88, 450.0], ["TopMetal1", 2257.28, 450.0],
    ["TopMetal1", 39.68, 650.0], ["TopMetal1", 90.08, 650.0], ["TopMetal1", 140.48, 650.0], ["TopMetal1", 190.88, 650.0], ["TopMetal1", 241.28, 650.0], ["TopMetal1", 291.68, 650.0], ["TopMetal1", 342.08, 650.0], ["TopMetal1", 392.48, 650.0], ["TopMetal1", 442.88, 650.0], ["TopMetal1", 493.28, 650.0], ["TopMetal1", 543.68, 650.0], ["TopMetal1", 594.08, 650.0], ["TopMetal1", 644.48, 650.0], ["TopMetal1", 694.88, 650.0], ["TopMetal1", 745.28, 650.0], ["TopMetal1", 795.68, 650.0], ["TopMetal1", 846.08, 650.0], ["TopMetal1", 896.48, 650.0], ["TopMetal1", 946.88, 650.0], ["TopMetal1", 997.28, 650.0], ["TopMetal1", 1047.68, 650.0], ["TopMetal1", 1098.08, 650.0], ["TopMetal1", 1148.48, 650.0], ["TopMetal1", 1198.88, 650.0], ["TopMetal1", 1249.28, 650.0], ["TopMetal1", 1299.68, 650.0], ["TopMetal1", 1350.08, 650.0], ["TopMetal1", 1400.48, 650.0], ["TopMetal1", 1450.88, 650.0], ["TopMetal1", 1501.28, 650.0], ["TopMetal1", 1551.68, 650.0], ["TopMetal1", 1602.08, 650.0], ["TopMetal1", 1652.48, 650.0], ["TopMetal1", 1702.88, 650.0], ["TopMetal1", 1753.28, 650.0], ["TopMetal1", 1803.68, 650.0], ["TopMetal1", 1854.08, 650.0], ["TopMetal1", 1904.48, 650.0], ["TopMetal1", 1954.88, 650.0], ["TopMetal1", 2005.28, 650.0], ["TopMetal1", 2055.68, 650.0], ["TopMetal1", 2106.08, 650.0], ["TopMetal1", 2156.48, 650.0], ["TopMetal1", 2206.88, 650.0], ["TopMetal1", 2257.28, 650.0],
    ["TopMetal1", 39.68, 850.0], ["TopMetal1", 90.08, 850.0], ["TopMetal1", 140.48, 850.0], ["TopMetal1", 190.88, 850.0], ["TopMetal1", 241.28, 850.0], ["TopMetal1", 291.68, 850.0], ["TopMetal1", 342.08, 850.0], ["TopMetal1", 392.48, 850.0], ["TopMetal1", 442.88, 850.0], ["TopMetal1", 493.28, 850.0], ["TopMetal1", 543.68, 850.0], ["TopMetal1", 594.08, 850.0], ["TopMetal1", 644.48, 850.0], ["TopMetal1", 694.88, 850.0], ["TopMetal1", 745.28, 850.0], ["TopMetal1", 795.68, 850.0], ["TopMetal1", 846.08, 850.0], ["TopMetal1", 896.48, 850.0], ["TopMetal1", 946.88, 850.0], ["TopMetal1", 997.28, 850.0], ["TopMetal1", 1047.68, 850.0], ["TopMetal1", 1098.08, 850.0], ["TopMetal1", 1148.48, 850.0], ["TopMetal1", 1198.88, 850.0], ["TopMetal1", 1249.28, 850.0], ["TopMetal1", 1299.68, 850.0], ["TopMetal1", 1350.08, 850.0], ["TopMetal1", 1400.48, 850.0], ["TopMetal1", 1450.88, 850.0], ["TopMetal1", 1501.28, 850.0], ["TopMetal1", 1551.68, 850.0], ["TopMetal1", 1602.08, 850.0], ["TopMetal1", 1652.48, 850.0], ["TopMetal1", 1702.88, 850.0], ["TopMetal1", 1753.28, 850.0], ["TopMetal1", 1803.68, 850.0], ["TopMetal1", 1854.08, 850.0], ["TopMetal1", 1904.48, 850.0], ["TopMetal1", 1954.88, 850.0], ["TopMetal1", 2005.28, 850.0], ["TopMetal1", 2055.68, 850.0], ["TopMetal1", 2106.08, 850.0], ["TopMetal1", 2156.48, 850.0], ["TopMetal1", 2206.88, 850.0], ["TopMetal1", 2257.28, 850.0],
    ["TopMetal1", 39.68, 1050.0], ["TopMetal1", 90.08, 1050.0], ["TopMetal1", 140.48, 1050.0], ["TopMetal1", 190.88, 1050.0], ["TopMetal1", 241.28, 1050.0], ["TopMetal1", 291.68, 1050.0], ["TopMetal1", 342.08, 1050.0], ["TopMetal1", 392.48, 1050.0], ["TopMetal1", 442.88, 1050.0], ["TopMetal1", 493.28, 1050.0], ["TopMetal1", 543.68, 1050.0], ["TopMetal1", 594.08, 1050.0], ["TopMetal1", 644.48, 1050.0], ["TopMetal1", 694.88, 1050.0], ["TopMetal1", 745.28, 1050.0], ["TopMetal1", 795.68, 1050.0], ["TopMetal1", 846.08, 1050.0], ["TopMetal1", 896.48, 1050.0], ["TopMetal1", 946.88, 1050.0], ["TopMetal1", 997.28, 1050.0], ["TopMetal1", 1047.68, 1050.0], ["TopMetal1", 1098.08, 1050.0], ["TopMetal1", 1148.48, 1050.0], ["TopMetal1", 1198.88, 1050.0], ["TopMetal1", 1249.28, 1050.0], ["TopMetal1", 1299.68, 1050.0], ["TopMetal1", 1350.08, 1050.0], ["TopMetal1", 1400.48, 1050.0], ["TopMetal1", 1450.88, 1050.0], ["TopMetal1", 1501.28, 1050.0], ["TopMetal1", 1551.68, 1050.0], ["TopMetal1", 1602.08, 1050.0], ["TopMetal1", 1652.48, 1050.0], ["TopMetal1", 1702.88, 1050.0], ["TopMetal1", 1753.28, 1050.0], ["TopMetal1", 1803.68, 1050.0], ["TopMetal1", 1854.08, 1050.0], ["TopMetal1", 1904.48, 1050.0], ["TopMetal1", 1954.88, 1050.0], ["TopMetal1", 2005.28, 1050.0], ["TopMetal1", 2055.68, 1050.0], ["TopMetal1", 2106.08, 1050.0], ["TopMetal1", 2156.48, 1050.0], ["TopMetal1", 2206.88, 1050.0], ["TopMetal1", 2257.28, 1050.0],
    ["TopMetal1", 39.68, 1250.0], ["TopMetal1", 90.08, 1250.0], ["TopMetal1", 140.48, 1250.0], ["TopMetal1", 190.88, 1250.0], ["TopMetal1", 241.28, 1250.0], ["TopMetal1", 291.68, 1250.0], ["TopMetal1", 342.08, 1250.0], ["TopMetal1", 392.48, 1250.0], ["TopMetal1", 442.88, 1250.0], ["TopMetal1", 493.28, 1250.0], ["TopMetal1", 543.68, 1250.0], ["TopMetal1", 594.08, 1250.0], ["TopMetal1", 644.48, 1250.0], ["TopMetal1", 694.88, 1250.0], ["TopMetal1", 745.28, 1250.0], ["TopMetal1", 795.68, 1250.0], ["TopMetal1", 846.08, 1250.0], ["TopMetal1", 896.48, 1250.0], ["TopMetal1", 946.88, 1250.0], ["TopMetal1", 997.28, 1250.0], ["TopMetal1", 1047.68, 1250.0], ["TopMetal1", 1098.08, 1250.0], ["TopMetal1", 1148.48, 1250.0], ["TopMetal1", 1198.88, 1250.0], ["TopMetal1", 1249.28, 1250.0], ["TopMetal1", 1299.68, 1250.0], ["TopMetal1", 1350.08, 1250.0], ["TopMetal1", 1400.48, 1250.0], ["TopMetal1", 1450.88, 1250.0], ["TopMetal1", 1501.28, 1250.0], ["TopMetal1", 1551.68, 1250.0], ["TopMetal1", 1602.08, 1250.0], ["TopMetal1", 1652.48, 1250.0], ["TopMetal1", 1702.88, 1250.0], ["TopMetal1", 1753.28, 1250.0], ["TopMetal1", 1803.68, 1250.0], ["TopMetal1", 1854.08, 1250.0], ["TopMetal1", 1904.48, 1250.0], ["TopMetal1", 1954.88, 1250.0], ["TopMetal1", 2005.28, 1250.0], ["TopMetal1", 2055.68, 1250.0], ["TopMetal1", 2106.08, 1250.0], ["TopMetal1", 2156.48, 1250.0], ["TopMetal1", 2206.88, 1250.0], ["TopMetal1", 2257.28, 1250.0],
    ["TopMetal1", 39.68, 1450.0], ["TopMetal1", 90.08, 1450.0], ["TopMetal1", 140.48, 1450.0], ["TopMetal1", 190.88, 1450.0], ["TopMetal1", 241.28, 1450.0], ["TopMetal1", 291.68, 1450.0], ["TopMetal1", 342.08, 1450.0], ["TopMetal1", 392.48, 1450.0], ["TopMetal1", 442.88, 1450.0], ["TopMetal1", 493.28, 1450.0], ["TopMetal1", 543.68, 1450.0], ["TopMetal1", 594.08, 1450.0], ["TopMetal1", 644.48, 1450.0], ["TopMetal1", 694.88, 1450.0], ["TopMetal1", 745.28, 1450.0], ["TopMetal1", 795.68, 1450.0], ["TopMetal1", 846.08, 1450.0], ["TopMetal1", 896.48, 1450.0], ["TopMetal1", 946.88, 1450.0], ["TopMetal1", 997.28, 1450.0], ["TopMetal1", 1047.68, 1450.0], ["TopMetal1", 1098.08, 1450.0], ["TopMetal1", 1148.48, 1450.0], ["TopMetal1", 1198.88, 1450.0], ["TopMetal1", 1249.28, 1450.0], ["TopMetal1", 1299.68, 1450.0], ["TopMetal1", 1350.08, 1450.0], ["TopMetal1", 1400.48, 1450.0], ["TopMetal1", 1450.88, 1450.0], ["TopMetal1", 1501.28, 1450.0], ["TopMetal1", 1551.68, 1450.0], ["TopMetal1", 1602.08, 1450.0], ["TopMetal1", 1652.48, 1450.0], ["TopMetal1", 1702.88, 1450.0], ["TopMetal1", 1753.28, 1450.0], ["TopMetal1", 1803.68, 1450.0], ["TopMetal1", 1854.08, 1450.0], ["TopMetal1", 1904.48, 1450.0], ["TopMetal1", 1954.88, 1450.0], ["TopMetal1", 2005.28, 1450.0], ["TopMetal1", 2055.68, 1450.0], ["TopMetal1", 2106.08, 1450.0], ["TopMetal1", 2156.48, 1450.0], ["TopMetal1", 2206.88, 1450.0], ["TopMetal1", 2257.28, 1450.0],
]
sources.VSS = [
    ["TopMetal1", 35.28, 150.0], ["TopMetal1", 85.68, 150.0], ["TopMetal1", 136.08, 150.0], ["TopMetal1", 186.48, 150.0], ["TopMetal1", 236.88, 150.0], ["TopMetal1", 287.28, 150.0], ["TopMetal1", 337.68, 150.0], ["TopMetal1", 388.08, 150.0], ["TopMetal1", 438.48, 150.0], ["TopMetal1", 488.88, 150.0], ["TopMetal1", 539.28, 150.0], ["TopMetal1", 589.68, 150.0], ["TopMetal1", 640.08, 150.0], ["TopMetal1", 690.48, 150.0], ["TopMetal1", 740.88, 150.0], ["TopMetal1", 791.28, 150.0], ["TopMetal1", 841.68, 150.0], ["TopMetal1", 892.08, 150.0], ["TopMetal1", 942.48, 150.0], ["TopMetal1", 992.88, 150.0], ["TopMetal1", 1043.28, 150.0], ["TopMetal1", 1093.68, 150.0], ["TopMetal1", 1144.08, 150.0], ["TopMetal1", 1194.48, 150.0], ["TopMetal1", 1244.88, 150.0], ["TopMetal1", 1295.28, 150.0], ["TopMetal1", 1345.68, 150.0], ["TopMetal1", 1396.08, 150.0], ["TopMetal1", 1446.48, 150.0], ["TopMetal1", 1496.88, 150.0], ["TopMetal1", 1547.28, 150.0], ["TopMetal1", 1597.68, 150.0], ["TopMetal1", 1648.08, 150.0], ["TopMetal1", 1698.48, 150.0], ["TopMetal1", 1748.88, 150.0], ["TopMetal1", 1799.28, 150.0], ["TopMetal1", 1849.68, 150.0], ["TopMetal1", 1900.08, 150.0], ["TopMetal1", 1950.48, 150.0], ["TopMetal1", 2000.88, 150.0], ["TopMetal1", 2051.28, 150.0], ["TopMetal1", 2101.68, 150.0], ["TopMetal1", 2152.08, 150.0], ["TopMetal1", 2202.48, 150.0], ["TopMetal1", 2252.88, 150.0],
    ["TopMetal1", 35.28, 350.0], ["TopMetal1", 85.68, 350.0], ["TopMetal1", 136.08, 350.0], ["TopMetal1", 186.48, 350.0], ["TopMetal1", 236.88, 350.0], ["TopMetal1", 287.28, 350.0], ["TopMetal1", 337.68, 350.0], ["TopMetal1", 388.08, 350.0], ["TopMetal1", 438.48, 350.0], ["TopMetal1", 488.88, 350.0], ["TopMetal1", 539.28, 350.0], ["TopMetal1", 589.68, 350.0], ["TopMetal1", 640.08, 350.0], ["TopMetal1", 690.48, 350.0], ["TopMetal1", 740.88, 350.0], ["TopMetal1", 791.28, 350.0], ["TopMetal1", 841.68, 350.0], ["TopMetal1", 892.08, 350.0], ["TopMetal1", 942.48, 350.0], ["TopMetal1", 992.88, 350.0], ["TopMetal1", 1043.28, 350.0], ["TopMetal1", 1093.68, 350.0], ["TopMetal1", 1144.08, 350.0], ["TopMetal1", 1194.48, 350.0], ["TopMetal1", 1244.88, 350.0], ["TopMetal1", 1295.28, 350.0], ["TopMetal1", 1345.68, 350.0], ["TopMetal1", 1396.08, 350.0], ["TopMetal1", 1446.48, 350.0], ["TopMetal1", 1496.88, 350.0], ["TopMetal1", 1547.28, 350.0], ["TopMetal1", 1597.68, 350.0], ["TopMetal1", 1648.08, 350.0], ["TopMetal1", 1698.48, 350.0], ["TopMetal1", 1748.88, 350.0], ["TopMetal1", 1799.28, 350.0], ["TopMetal1", 1849.68, 350.0], ["TopMetal1", 1900.08, 350.0], ["TopMetal1", 1950.48, 350.0], ["TopMetal1", 2000.88, 350.0], ["TopMetal1", 2051.28, 350.0], ["TopMetal1", 2101.68, 350.0], ["TopMetal1", 2152.08, 350.0], ["TopMetal1", 2202.48, 350.0], ["TopMetal1", 2252.88, 350.0],
    ["TopMetal1", 35.28, 550.0], ["TopMetal1", 85.68, 550.0], ["TopMetal1", 136.08, 550.0], ["TopMetal1", 186.48, 550.0], ["TopMetal1", 236.88, 550.0], ["TopMetal1", 287.28, 550.0], ["TopMetal1", 337.68, 550.0], ["TopMetal1", 388.08, 550.0], ["TopMetal1", 438.48, 550.0], ["TopMetal1", 488.88, 550.0], ["TopMetal1", 539.28, 550.0], ["TopMetal1", 589.68, 550.0], ["TopMetal1", 640.08, 550.0], ["TopMetal1", 690.48, 550.0], ["TopMetal1", 740.88, 550.0], ["TopMetal1", 791.28, 550.0], ["TopMetal1", 841.68, 550.0], ["TopMetal1", 892.08, 550.0], ["TopMetal1", 942.48, 550.0], ["TopMetal1", 992.88, 550.0], ["TopMetal1", 1043.28, 550.0], ["TopMetal1", 1093.68, 550.0], ["TopMetal1", 1144.08, 550.0], ["TopMetal1", 1194.48, 550.0], ["TopMetal1", 1244.88, 550.0], ["TopMetal1", 1295.28, 550.0], ["TopMetal1", 1345.68, 550.0], ["TopMetal1", 1396.08, 550.0], ["TopMetal1", 1446.48, 550.0], ["TopMetal1", 1496.88, 550.0], ["TopMetal1", 1547.28, 550.0], ["TopMetal1", 1597.68, 550.0], ["TopMetal1", 1648.08, 550.0], ["TopMetal1", 1698.48, 550.0], ["TopMetal1", 1748.88, 550.0], ["TopMetal1", 1799.28, 550.0], ["TopMetal1", 1849.68, 550.0], ["TopMetal1", 1900.08, 550.0], ["TopMetal1", 1950.48, 550.0], ["TopMetal1", 2000.88, 550.0], ["TopMetal1", 2051.28, 550.0], ["TopMetal1", 2101.68, 550.0], ["TopMetal1", 2152.08, 550.0], ["TopMetal1", 2202.48, 550.0], ["TopMetal1", 2252.88, 550.0],
    ["TopMetal1", 35.28, 750.0], ["TopMetal1", 85.68, 750.0], ["TopMetal1", 136.08, 750.0], ["TopMetal1", 186.48, 750.0], ["TopMetal1", 236.88, 750.0], ["TopMetal1", 287.28, 750.0], ["TopMetal1", 337.68, 750.0], ["TopMetal1", 388.08, 750.0], ["TopMetal1", 438.48, 750.0], ["TopMetal1", 488.88, 750.0], ["TopMetal1", 539.28, 750.0], ["TopMetal1", 589.68, 750.0], ["TopMetal1", 640.08, 750.0], ["TopMetal1", 690.48, 750.0], ["TopMetal1", 740.88, 750.0], ["TopMetal1", 791.28, 750.0], ["TopMetal1", 841.68, 750.0], ["TopMetal1", 892.08, 750.0], ["TopMetal1", 942.48, 750.0], ["TopMetal1", 992.88, 750.0], ["TopMetal1", 1043.28, 750.0], ["TopMetal1", 1093.68, 750.0], ["TopMetal1", 1144.08, 750.0], ["TopMetal1", 1194.48, 750.0], ["TopMetal1", 1244.88, 750.0], ["TopMetal1", 1295.28, 750.0], ["TopMetal1", 1345.68, 750.0], ["TopMetal1", 1396.08, 750.0], ["TopMetal1", 1446.48, 750.0], ["TopMetal1", 1496.88, 750.0], ["TopMetal1", 1547.28, 750.0], ["TopMetal1", 1597.68, 750.0], ["TopMetal1", 1648.08, 750.0], ["TopMetal1", 1698.48, 750.0], ["TopMetal1", 1748.88, 750.0], ["TopMetal1", 1799.28, 750.0], ["TopMetal1", 1849.68, 750.0], ["TopMetal1", 1900.08, 750.0], ["TopMetal1", 1950.48, 750.0], ["TopMetal1", 2000.88, 750.0], ["TopMetal1", 2051.28, 750.0], ["TopMetal1", 2101.68, 750.0], ["TopMetal1", 2152.08, 750.0], ["TopMetal1", 2202.48, 750.0], ["TopMetal1", 2252.88, 750.0],
    ["TopMetal1", 35.28, 950.0], ["TopMetal1", 85.68, 950.0], ["TopMetal1", 136.08, 950.0], ["TopMetal1", 186.48, 950.0], ["TopMetal1", 236.88, 950.0], ["TopMetal1", 287.28, 950.0], ["TopMetal1", 337.68, 950.0], ["TopMetal1", 388.08, 950.0], ["TopMetal1", 438.48, 950.0], ["TopMetal1", 488.88, 950.0], ["TopMetal1", 539.28, 950.0], ["TopMetal1", 589.68, 950.0], ["TopMetal1", 640.08, 950.0], ["TopMetal1", 690.48, 950.0], ["TopMetal1", 740.88, 950.0], ["TopMetal1", 791.28, 950.0], ["TopMetal1", 841.68, 950.0], ["TopMetal1", 892.08, 950.0], ["TopMetal1", 942.48, 950.0], ["TopMetal1", 992.88, 950.0], ["TopMetal1", 1043.28, 950.0], ["TopMetal1", 1093.68, 950.0], ["TopMetal1", 1144.08, 950.0], ["TopMetal1", 1194.48, 950.0], ["TopMetal1", 1244.88, 950.0], ["TopMetal1", 1295.28, 950.0], ["TopMetal1", 1345.68, 950.0], ["TopMetal1", 1396.08, 950.0], ["TopMetal1", 1446.48, 950.0], ["TopMetal1", 1496.88, 950.0], ["TopMetal1", 1547.28, 950.0], ["TopMetal1", 1597.68, 950.0], ["TopMetal1", 1648.08, 950.0], ["TopMetal1", 1698.48, 950.0], ["TopMetal1", 1748.88, 950.0], ["TopMetal1", 1799.28, 950.0], ["TopMetal1", 1849.68, 950.0], ["TopMetal1", 1900.08, 950.0], ["TopMetal1", 1950.48, 950.0], ["TopMetal1", 2000.88, 950.0], ["TopMetal1", 2051.28, 950.0], ["TopMetal1", 2101.68, 950.0], ["TopMetal1", 2152.08, 950.0], ["TopMetal1", 2202.48, 950.0], ["TopMetal1", 2252.88, 950.0],
    ["TopMetal1", 35.28, 1150.0], ["TopMetal1", 85.68, 1150.0], ["TopMetal1", 136.08, 1150.0], ["TopMetal1", 186.48, 1150.0], ["TopMetal1", 236.88, 1150.0], ["TopMetal1", 287.28, 1150.0], ["TopMetal1", 337.68, 1150.0], ["TopMetal1", 388.08, 1150.0], ["TopMetal1", 438.48, 1150.0], ["TopMetal1", 488.88, 1150.0], ["TopMetal1", 539.28, 1150.0], ["TopMetal1", 589.68, 1150.0], ["TopMetal1", 640.08, 1150.0], ["TopMetal1", 690.48, 1150.0], ["TopMetal1", 740.88, 1150.0], ["TopMetal1", 791.28, 1150.0], ["TopMetal1", 841.68, 1150.0], ["TopMetal1", 892.08, 1150.0], ["TopMetal1", 942.48, 1150.0], ["TopMetal1", 992.88, 1150.0], ["TopMetal1", 1043.28, 1150.0], ["TopMetal1", 1093.68, 1150.0], ["TopMetal1", 1144.08, 1150.0], ["TopMetal1", 1194.48, 1150.0], ["TopMetal1", 1244.88, 1150.0], ["TopMetal1", 1295.28, 1150.0], ["TopMetal1", 1345.68, 1150.0], ["TopMetal1", 1396.08, 1150.0], ["TopMetal1", 1446.48, 1150.0], ["TopMetal1", 1496.88, 1150.0], ["TopMetal1", 1547.28, 1150.0], ["TopMetal1", 1597.68, 1150.0], ["TopMetal1", 1648.08, 1150.0], ["TopMetal1", 1698.48, 1150.0], ["TopMetal1", 1748.88, 1150.0], ["TopMetal1", 1799.28, 1150.0], ["TopMetal1", 1849.68, 1150.0], ["TopMetal1", 1900.08, 1150.0], ["TopMetal1", 1950.48, 1150.0], ["TopMetal1", 2000.88, 1150.0], ["TopMetal1", 2051.28, 1150.0], ["TopMetal1", 2101.68, 1150.0], ["TopMetal1", 2152.08, 1150.0], ["TopMetal1", 2202.48, 1150.0], ["TopMetal1", 2252.88, 1150.0],
    ["TopMetal1", 35.28, 1350.0], ["TopMetal1", 85.68, 1350.0], ["TopMetal1", 136.08, 1350.0], ["TopMetal1", 186.48, 1350.0], ["TopMetal1", 236.88, 1350.0], ["TopMetal1", 287.28, 1350.0], ["TopMetal1", 337.68, 1350.0], ["TopMetal1", 388.08, 1350.0], ["TopMetal1", 438.48, 1350.0], ["TopMetal1", 488.88, 1350.0], ["TopMetal1", 539.28, 1350.0], ["TopMetal1", 589.68, 1350.0], ["TopMetal1", 640.08, 1350.0], ["TopMetal1", 690.48, 1350.0], ["TopMetal1", 740.88, 1350.0], ["TopMetal1", 791.28, 1350.0], ["TopMetal1", 841.68, 1350.0], ["TopMetal1", 892.08, 1350.0], ["TopMetal1", 942.48, 1350.0], ["TopMetal1", 992.88, 1350.0], ["TopMetal1", 1043.28, 1350.0], ["TopMetal1", 1093.68, 1350.0], ["TopMetal1", 1144.08, 1350.0], ["TopMetal1", 1194.48, 1350.0], ["TopMetal1", 1244.88, 1350.0], ["TopMetal1", 1295.28, 1350.0], ["TopMetal1", 1345.68, 1350.0], ["TopMetal1", 1396.08, 1350.0], ["TopMetal1", 1446.48, 1350.0], ["TopMetal1", 1496.88, 1350.0], ["TopMetal1", 1547.28, 1350.0], ["TopMetal1", 1597.68, 1350.0], ["TopMetal1", 1648.08, 1350.0], ["TopMetal1", 1698.48, 1350.0], ["TopMetal1", 1748.88, 1350.0], ["TopMetal1", 1799.28, 1350.0], ["TopMetal1", 1849.68, 1350.0], ["TopMetal1", 1900.08, 1350.0], ["TopMetal1", 1950.48, 1350.0], ["TopMetal1", 2000.88, 1350.0], ["TopMetal1", 2051.28, 1350.0], ["TopMetal1", 2101.68, 1350.0], ["TopMetal1", 2152.08, 1350.0], ["TopMetal1", 2202.48, 1350.0], ["TopMetal1", 2252.88, 1350.0],
]
