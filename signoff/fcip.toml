include = ["signoff/fcip.limits.toml", "signoff/fcip.faults.toml"]
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/fcip/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/fcip/base/6_final.odb"
gds = "build/flow/results/sky130hd/fcip/base/6_final.gds"

# hand-off views, committed against those that make views builds
[[rebuilt]]
committed = "views/*.lef"
built = "build/views/*.lef"

[[rebuilt]]
committed = "views/*.lib"
built = "build/views/*.lib"

# the ECO stage's edits, against the routed layout before it
[frozen]
start = "build/flow/results/sky130hd/fcip/base/5_route_before_eco.odb"
keep = ["ports", "logic", "pins", "outline"]
reason = "the ECO stage sizes, buffers and delays cells of the routed layout and routes again only the nets that its edits rewired; its clock edits change the tree, so the tree is not kept"

[[mode]]
name = "func"
sdc = ["constraints/fcip_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/fcip_shift.sdc"]

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef = "build/flow/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops replace the flops at the floorplan and are stitched into eleven chains after global placement"

# axi4-lite port conventions
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "the block answers only OKAY (0) or SLVERR (2), so bit 0 of each response is always 0"

[[allow]]
what = "unread_input"
names = ["axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]"]
reason = "every register is one aligned 32-bit word, so bits 1 and 0 of the byte address are ignored"

# the SRAM pins' 0.04 ns limit lies below any cell's reach at the slow corner
[[timing.macro_pin]]
name = ["*/u_macro/addr0*", "*/u_macro/addr1*", "*/u_macro/wmask0*"]
reason = "the kit's 0.04 ns slew limit on the SRAM address and mask pins is met by no cell at the slow corner, so these pins are held to the design's 1.5 ns and driven by a strong buffer beside each side pin"

# resets
[[crossing]]
scheme = "reset"
from = ["core_rst_n", "axi_rst_n", "fc_rx0_rst_n", "fc_rx1_rst_n", "fc_tx_rst_n"]
modes = ["func"]
reason = "asynchronous reset inputs, each synchronised on assertion and release in every domain that it clears"

[[crossing]]
scheme = "reset"
from = ["u_rx_lane0/lane_ready", "u_rx_lane1/lane_ready"]
reason = "a flag that the lane's reset clears and the lane clock then sets, taken into core_clk by a two-flop synchroniser"

[[crossing]]
scheme = "synchroniser"
from = ["u_clk_rst/rx0_crossing_reset_n", "u_clk_rst/rx1_crossing_reset_n", "u_clk_rst/tx_crossing_reset_n"]
reason = "a lane fifo's reset, taken from one side's synchronised reset to the other side's synchroniser"

# lane fifos
[[crossing]]
scheme = "synchroniser"
from = ["u_rx_lane0/u_fifo/wr_gray", "u_rx_lane0/u_fifo/rd_gray", "u_rx_lane1/u_fifo/wr_gray", "u_rx_lane1/u_fifo/rd_gray",
        "u_tx_lane/u_fifo/wr_gray", "u_tx_lane/u_fifo/rd_gray",
        "u_rx_lane0/u_fifo/rd_binary[3]", "u_rx_lane0/u_fifo/wr_binary[3]", "u_rx_lane1/u_fifo/rd_binary[3]",
        "u_rx_lane1/u_fifo/wr_binary[3]", "u_tx_lane/u_fifo/rd_binary[3]", "u_tx_lane/u_fifo/wr_binary[3]"]
reason = "Gray-coded fifo pointers; synthesis merges each pointer's top Gray bit with the equal top bit of its binary count, so that register carries the binary name"

[[crossing]]
scheme = "qualified"
from = ["u_rx_lane0/u_fifo/storage*", "u_rx_lane1/u_fifo/storage*", "u_tx_lane/u_fifo/storage*"]
reason = "fifo words, read only where the synchronised write pointer shows them written"

[power]
mode = "func"
# the chip's met5 straps run through the block and feed it at both ends of each strap
sources.VDD = [
  ["met5", 12.12, 38.08], ["met5", 5965.12, 38.08], ["met5", 12.12, 65.28], ["met5", 5965.12, 65.28],
  ["met5", 12.12, 92.48], ["met5", 5965.12, 92.48], ["met5", 12.12, 119.68], ["met5", 5965.12, 119.68],
  ["met5", 12.12, 146.88], ["met5", 5965.12, 146.88], ["met5", 12.12, 174.08], ["met5", 5965.12, 174.08],
  ["met5", 12.12, 201.28], ["met5", 5965.12, 201.28], ["met5", 12.12, 228.48], ["met5", 5965.12, 228.48],
  ["met5", 12.12, 255.68], ["met5", 5965.12, 255.68], ["met5", 12.12, 282.88], ["met5", 5965.12, 282.88],
  ["met5", 12.12, 310.08], ["met5", 5965.12, 310.08], ["met5", 12.12, 337.28], ["met5", 5965.12, 337.28],
  ["met5", 12.12, 364.48], ["met5", 5965.12, 364.48], ["met5", 12.12, 391.68], ["met5", 5965.12, 391.68],
  ["met5", 12.12, 418.88], ["met5", 5965.12, 418.88], ["met5", 12.12, 446.08], ["met5", 5965.12, 446.08],
  ["met5", 12.12, 473.28], ["met5", 5965.12, 473.28], ["met5", 12.12, 500.48], ["met5", 5965.12, 500.48],
  ["met5", 12.12, 527.68], ["met5", 5965.12, 527.68], ["met5", 12.12, 554.88], ["met5", 5965.12, 554.88],
  ["met5", 12.12, 582.08], ["met5", 5965.12, 582.08], ["met5", 12.12, 609.28], ["met5", 5965.12, 609.28],
  ["met5", 12.12, 636.48], ["met5", 5965.12, 636.48], ["met5", 12.12, 663.68], ["met5", 5965.12, 663.68],
  ["met5", 12.12, 690.88], ["met5", 5965.12, 690.88], ["met5", 12.12, 718.08], ["met5", 5965.12, 718.08],
  ["met5", 12.12, 745.28], ["met5", 5965.12, 745.28], ["met5", 12.12, 772.48], ["met5", 5965.12, 772.48],
  ["met5", 12.12, 799.68], ["met5", 5965.12, 799.68], ["met5", 12.12, 826.88], ["met5", 5965.12, 826.88],
  ["met5", 12.12, 854.08], ["met5", 5965.12, 854.08], ["met5", 12.12, 881.28], ["met5", 5965.12, 881.28],
  ["met5", 12.12, 908.48], ["met5", 5965.12, 908.48], ["met5", 12.12, 935.68], ["met5", 5965.12, 935.68],
  ["met5", 12.12, 962.88], ["met5", 5965.12, 962.88], ["met5", 12.12, 990.08], ["met5", 5965.12, 990.08],
]
sources.VSS = [
  ["met5", 12.12, 24.48], ["met5", 5965.12, 24.48], ["met5", 12.12, 51.68], ["met5", 5965.12, 51.68],
  ["met5", 12.12, 78.88], ["met5", 5965.12, 78.88], ["met5", 12.12, 106.08], ["met5", 5965.12, 106.08],
  ["met5", 12.12, 133.28], ["met5", 5965.12, 133.28], ["met5", 12.12, 160.48], ["met5", 5965.12, 160.48],
  ["met5", 12.12, 187.68], ["met5", 5965.12, 187.68], ["met5", 12.12, 214.88], ["met5", 5965.12, 214.88],
  ["met5", 12.12, 242.08], ["met5", 5965.12, 242.08], ["met5", 12.12, 269.28], ["met5", 5965.12, 269.28],
  ["met5", 12.12, 296.48], ["met5", 5965.12, 296.48], ["met5", 12.12, 323.68], ["met5", 5965.12, 323.68],
  ["met5", 12.12, 350.88], ["met5", 5965.12, 350.88], ["met5", 12.12, 378.08], ["met5", 5965.12, 378.08],
  ["met5", 12.12, 405.28], ["met5", 5965.12, 405.28], ["met5", 12.12, 432.48], ["met5", 5965.12, 432.48],
  ["met5", 12.12, 459.68], ["met5", 5965.12, 459.68], ["met5", 12.12, 486.88], ["met5", 5965.12, 486.88],
  ["met5", 12.12, 514.08], ["met5", 5965.12, 514.08], ["met5", 12.12, 541.28], ["met5", 5965.12, 541.28],
  ["met5", 12.12, 568.48], ["met5", 5965.12, 568.48], ["met5", 12.12, 595.68], ["met5", 5965.12, 595.68],
  ["met5", 12.12, 622.88], ["met5", 5965.12, 622.88], ["met5", 12.12, 650.08], ["met5", 5965.12, 650.08],
  ["met5", 12.12, 677.28], ["met5", 5965.12, 677.28], ["met5", 12.12, 704.48], ["met5", 5965.12, 704.48],
  ["met5", 12.12, 731.68], ["met5", 5965.12, 731.68], ["met5", 12.12, 758.88], ["met5", 5965.12, 758.88],
  ["met5", 12.12, 786.08], ["met5", 5965.12, 786.08], ["met5", 12.12, 813.28], ["met5", 5965.12, 813.28],
  ["met5", 12.12, 840.48], ["met5", 5965.12, 840.48], ["met5", 12.12, 867.68], ["met5", 5965.12, 867.68],
  ["met5", 12.12, 894.88], ["met5", 5965.12, 894.88], ["met5", 12.12, 922.08], ["met5", 5965.12, 922.08],
  ["met5", 12.12, 949.28], ["met5", 5965.12, 949.28], ["met5", 12.12, 976.48], ["met5", 5965.12, 976.48],
  ["met5", 12.12, 1003.68], ["met5", 5965.12, 1003.68],
]
