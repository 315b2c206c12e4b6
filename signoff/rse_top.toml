# Engine top sign-off

include = "signoff/rse_top.limits.toml"
design = "design.json"

# The clock generator aligns axi_clk with every other clk edge.
related_clocks = [["clk", "axi_clk"]]

[vars]
tile_views = "build/tile/abstract"
tile_models = "build/models"
layout = "build/top/flow/results/asap7/rse_top/base"

# The GDS is the hand-off copy, which holds each cell that the top shares
# with the tile once, so that sign-off reads what is delivered.
[files]
synth = "build/top/synth/rse_top.v"
def = "$layout/6_final.def"
gds = "build/top/handoff/rse_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/rse_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rse_top_shift.sdc"]

# The pair tile, hardened at its own level
# Its timing models are the hand-off ones, with every pin arc set from the
# tile timed flat in this layout. Runs before routing take the extracted
# models (-D tile_models=build/tile/abstract).
[[macro]]
name = "rse_tile"
lef = "$tile_views/rse_tile.lef"
gds = "$tile_views/rse_tile.gds"
lib = { slow = "$tile_models/rse_tile_SS.lib", typical = "$tile_models/rse_tile_TT.lib", fast = "$tile_models/rse_tile_FF.lib" }

# The kit's SRAM, with the project's own simulation model
[[macro]]
name = "fakeram_256x128"
model = ["tb/models/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched in the layout. The RTL drives each scan_out through the two port registers of its chain, from scan_in for the top's own ten chains and from the tile's scan_out, which the tile ties low, for the tile chains"

[[crossing]]
scheme = "reset"
from = ["rst_n", "axi_rst_n"]
modes = ["func"]
reason = "each reset pin is asynchronous and enters only the two-flop synchronizer of its own domain"

# Outputs and inputs that the register block leaves fixed or unread
[[allow]]
what = "constant_output"
names = ["s_axi_rresp"]
reason = "every read is answered with OKAY, as the interface description gives under AXI4-Lite"

[[allow]]
what = "unread_input"
names = ["s_axi_awaddr[0]", "s_axi_awaddr[1]", "s_axi_araddr[0]", "s_axi_araddr[1]"]
reason = "every register is a 32-bit word, so the two byte-address bits below the word are ignored and the byte strobes select bytes"

# Modelled bump sites of each rail on the M9 straps, 43.2 um apart, as
# flow/top/bump_sites.py writes them from the placed floorplan
[power]
sources.VDD = [
  ["M9", 7.680, 22.671],
  ["M9", 50.880, 22.671],
  ["M9", 94.080, 22.671],
  ["M9", 137.280, 22.671],
  ["M9", 180.480, 22.671],
  ["M9", 223.680, 22.671],
  ["M9", 266.880, 22.671],
  ["M9", 310.080, 22.671],
  ["M9", 353.280, 22.671],
  ["M9", 396.480, 22.671],
  ["M9", 439.680, 22.671],
  ["M9", 482.880, 22.671],
  ["M9", 526.080, 22.671],
  ["M9", 569.280, 22.671],
  ["M9", 612.480, 22.671],
  ["M9", 655.680, 22.671],
  ["M9", 7.680, 65.871],
  ["M9", 50.880, 65.871],
  ["M9", 94.080, 65.871],
  ["M9", 137.280, 65.871],
  ["M9", 180.480, 65.871],
  ["M9", 223.680, 65.871],
  ["M9", 266.880, 65.871],
  ["M9", 310.080, 65.871],
  ["M9", 353.280, 65.871],
  ["M9", 396.480, 65.871],
  ["M9", 439.680, 65.871],
  ["M9", 482.880, 65.871],
  ["M9", 526.080, 65.871],
  ["M9", 569.280, 65.871],
  ["M9", 612.480, 65.871],
  ["M9", 655.680, 65.871],
  ["M9", 7.680, 109.071],
  ["M9", 50.880, 109.071],
  ["M9", 94.080, 109.071],
  ["M9", 137.280, 109.071],
  ["M9", 180.480, 109.071],
  ["M9", 223.680, 109.071],
  ["M9", 266.880, 109.071],
  ["M9", 310.080, 109.071],
  ["M9", 353.280, 109.071],
  ["M9", 396.480, 109.071],
  ["M9", 439.680, 109.071],
  ["M9", 482.880, 109.071],
  ["M9", 526.080, 109.071],
  ["M9", 569.280, 109.071],
  ["M9", 612.480, 109.071],
  ["M9", 655.680, 109.071],
  ["M9", 7.680, 152.271],
  ["M9", 50.880, 152.271],
  ["M9", 94.080, 152.271],
  ["M9", 137.280, 152.271],
  ["M9", 180.480, 152.271],
  ["M9", 223.680, 152.271],
  ["M9", 266.880, 152.271],
  ["M9", 310.080, 152.271],
  ["M9", 353.280, 152.271],
  ["M9", 396.480, 152.271],
  ["M9", 439.680, 152.271],
  ["M9", 482.880, 152.271],
  ["M9", 526.080, 152.271],
  ["M9", 569.280, 152.271],
  ["M9", 612.480, 152.271],
  ["M9", 655.680, 152.271],
  ["M9", 7.680, 195.471],
  ["M9", 50.880, 195.471],
  ["M9", 94.080, 195.471],
  ["M9", 137.280, 195.471],
  ["M9", 180.480, 195.471],
  ["M9", 223.680, 195.471],
  ["M9", 266.880, 195.471],
  ["M9", 310.080, 195.471],
  ["M9", 353.280, 195.471],
  ["M9", 396.480, 195.471],
  ["M9", 439.680, 195.471],
  ["M9", 482.880, 195.471],
  ["M9", 526.080, 195.471],
  ["M9", 569.280, 195.471],
  ["M9", 612.480, 195.471],
  ["M9", 655.680, 195.471],
  ["M9", 7.680, 238.671],
  ["M9", 50.880, 238.671],
  ["M9", 94.080, 238.671],
  ["M9", 137.280, 238.671],
  ["M9", 180.480, 238.671],
  ["M9", 223.680, 238.671],
  ["M9", 266.880, 238.671],
  ["M9", 310.080, 238.671],
  ["M9", 353.280, 238.671],
  ["M9", 396.480, 238.671],
  ["M9", 439.680, 238.671],
  ["M9", 482.880, 238.671],
  ["M9", 526.080, 238.671],
  ["M9", 569.280, 238.671],
  ["M9", 612.480, 238.671],
  ["M9", 655.680, 238.671],
  ["M9", 7.680, 281.871],
  ["M9", 50.880, 281.871],
  ["M9", 94.080, 281.871],
  ["M9", 137.280, 281.871],
  ["M9", 180.480, 281.871],
  ["M9", 223.680, 281.871],
  ["M9", 266.880, 281.871],
  ["M9", 310.080, 281.871],
  ["M9", 353.280, 281.871],
  ["M9", 396.480, 281.871],
  ["M9", 439.680, 281.871],
  ["M9", 482.880, 281.871],
  ["M9", 526.080, 281.871],
  ["M9", 569.280, 281.871],
  ["M9", 612.480, 281.871],
  ["M9", 655.680, 281.871],
  ["M9", 7.680, 325.071],
  ["M9", 50.880, 325.071],
  ["M9", 94.080, 325.071],
  ["M9", 137.280, 325.071],
  ["M9", 180.480, 325.071],
  ["M9", 223.680, 325.071],
  ["M9", 266.880, 325.071],
  ["M9", 310.080, 325.071],
  ["M9", 353.280, 325.071],
  ["M9", 396.480, 325.071],
  ["M9", 439.680, 325.071],
  ["M9", 482.880, 325.071],
  ["M9", 526.080, 325.071],
  ["M9", 569.280, 325.071],
  ["M9", 612.480, 325.071],
  ["M9", 655.680, 325.071],
  ["M9", 7.680, 368.271],
  ["M9", 50.880, 368.271],
  ["M9", 94.080, 368.271],
  ["M9", 137.280, 368.271],
  ["M9", 180.480, 368.271],
  ["M9", 223.680, 368.271],
  ["M9", 266.880, 368.271],
  ["M9", 310.080, 368.271],
  ["M9", 353.280, 368.271],
  ["M9", 396.480, 368.271],
  ["M9", 439.680, 368.271],
  ["M9", 482.880, 368.271],
  ["M9", 526.080, 368.271],
  ["M9", 569.280, 368.271],
  ["M9", 612.480, 368.271],
  ["M9", 655.680, 368.271],
  ["M9", 7.680, 411.471],
  ["M9", 50.880, 411.471],
  ["M9", 94.080, 411.471],
  ["M9", 137.280, 411.471],
  ["M9", 180.480, 411.471],
  ["M9", 223.680, 411.471],
  ["M9", 266.880, 411.471],
  ["M9", 310.080, 411.471],
  ["M9", 353.280, 411.471],
  ["M9", 396.480, 411.471],
  ["M9", 439.680, 411.471],
  ["M9", 482.880, 411.471],
  ["M9", 526.080, 411.471],
  ["M9", 569.280, 411.471],
  ["M9", 612.480, 411.471],
  ["M9", 655.680, 411.471],
]
sources.VSS = [
  ["M9", 26.680, 44.271],
  ["M9", 69.880, 44.271],
  ["M9", 113.080, 44.271],
  ["M9", 156.280, 44.271],
  ["M9", 199.480, 44.271],
  ["M9", 242.680, 44.271],
  ["M9", 285.880, 44.271],
  ["M9", 329.080, 44.271],
  ["M9", 372.280, 44.271],
  ["M9", 415.480, 44.271],
  ["M9", 458.680, 44.271],
  ["M9", 501.880, 44.271],
  ["M9", 545.080, 44.271],
  ["M9", 588.280, 44.271],
  ["M9", 631.480, 44.271],
  ["M9", 669.280, 44.271],
  ["M9", 26.680, 87.471],
  ["M9", 69.880, 87.471],
  ["M9", 113.080, 87.471],
  ["M9", 156.280, 87.471],
  ["M9", 199.480, 87.471],
  ["M9", 242.680, 87.471],
  ["M9", 285.880, 87.471],
  ["M9", 329.080, 87.471],
  ["M9", 372.280, 87.471],
  ["M9", 415.480, 87.471],
  ["M9", 458.680, 87.471],
  ["M9", 501.880, 87.471],
  ["M9", 545.080, 87.471],
  ["M9", 588.280, 87.471],
  ["M9", 631.480, 87.471],
  ["M9", 669.280, 87.471],
  ["M9", 26.680, 130.671],
  ["M9", 69.880, 130.671],
  ["M9", 113.080, 130.671],
  ["M9", 156.280, 130.671],
  ["M9", 199.480, 130.671],
  ["M9", 242.680, 130.671],
  ["M9", 285.880, 130.671],
  ["M9", 329.080, 130.671],
  ["M9", 372.280, 130.671],
  ["M9", 415.480, 130.671],
  ["M9", 458.680, 130.671],
  ["M9", 501.880, 130.671],
  ["M9", 545.080, 130.671],
  ["M9", 588.280, 130.671],
  ["M9", 631.480, 130.671],
  ["M9", 669.280, 130.671],
  ["M9", 26.680, 173.871],
  ["M9", 69.880, 173.871],
  ["M9", 113.080, 173.871],
  ["M9", 156.280, 173.871],
  ["M9", 199.480, 173.871],
  ["M9", 242.680, 173.871],
  ["M9", 285.880, 173.871],
  ["M9", 329.080, 173.871],
  ["M9", 372.280, 173.871],
  ["M9", 415.480, 173.871],
  ["M9", 458.680, 173.871],
  ["M9", 501.880, 173.871],
  ["M9", 545.080, 173.871],
  ["M9", 588.280, 173.871],
  ["M9", 631.480, 173.871],
  ["M9", 669.280, 173.871],
  ["M9", 26.680, 217.071],
  ["M9", 69.880, 217.071],
  ["M9", 113.080, 217.071],
  ["M9", 156.280, 217.071],
  ["M9", 199.480, 217.071],
  ["M9", 242.680, 217.071],
  ["M9", 285.880, 217.071],
  ["M9", 329.080, 217.071],
  ["M9", 372.280, 217.071],
  ["M9", 415.480, 217.071],
  ["M9", 458.680, 217.071],
  ["M9", 501.880, 217.071],
  ["M9", 545.080, 217.071],
  ["M9", 588.280, 217.071],
  ["M9", 631.480, 217.071],
  ["M9", 669.280, 217.071],
  ["M9", 26.680, 260.271],
  ["M9", 69.880, 260.271],
  ["M9", 113.080, 260.271],
  ["M9", 156.280, 260.271],
  ["M9", 199.480, 260.271],
  ["M9", 242.680, 260.271],
  ["M9", 285.880, 260.271],
  ["M9", 329.080, 260.271],
  ["M9", 372.280, 260.271],
  ["M9", 415.480, 260.271],
  ["M9", 458.680, 260.271],
  ["M9", 501.880, 260.271],
  ["M9", 545.080, 260.271],
  ["M9", 588.280, 260.271],
  ["M9", 631.480, 260.271],
  ["M9", 669.280, 260.271],
  ["M9", 26.680, 303.471],
  ["M9", 69.880, 303.471],
  ["M9", 113.080, 303.471],
  ["M9", 156.280, 303.471],
  ["M9", 199.480, 303.471],
  ["M9", 242.680, 303.471],
  ["M9", 285.880, 303.471],
  ["M9", 329.080, 303.471],
  ["M9", 372.280, 303.471],
  ["M9", 415.480, 303.471],
  ["M9", 458.680, 303.471],
  ["M9", 501.880, 303.471],
  ["M9", 545.080, 303.471],
  ["M9", 588.280, 303.471],
  ["M9", 631.480, 303.471],
  ["M9", 669.280, 303.471],
  ["M9", 26.680, 346.671],
  ["M9", 69.880, 346.671],
  ["M9", 113.080, 346.671],
  ["M9", 156.280, 346.671],
  ["M9", 199.480, 346.671],
  ["M9", 242.680, 346.671],
  ["M9", 285.880, 346.671],
  ["M9", 329.080, 346.671],
  ["M9", 372.280, 346.671],
  ["M9", 415.480, 346.671],
  ["M9", 458.680, 346.671],
  ["M9", 501.880, 346.671],
  ["M9", 545.080, 346.671],
  ["M9", 588.280, 346.671],
  ["M9", 631.480, 346.671],
  ["M9", 669.280, 346.671],
  ["M9", 26.680, 389.871],
  ["M9", 69.880, 389.871],
  ["M9", 113.080, 389.871],
  ["M9", 156.280, 389.871],
  ["M9", 199.480, 389.871],
  ["M9", 242.680, 389.871],
  ["M9", 285.880, 389.871],
  ["M9", 329.080, 389.871],
  ["M9", 372.280, 389.871],
  ["M9", 415.480, 389.871],
  ["M9", 458.680, 389.871],
  ["M9", 501.880, 389.871],
  ["M9", 545.080, 389.871],
  ["M9", 588.280, 389.871],
  ["M9", 631.480, 389.871],
  ["M9", 669.280, 389.871],
  ["M9", 26.680, 433.071],
  ["M9", 69.880, 433.071],
  ["M9", 113.080, 433.071],
  ["M9", 156.280, 433.071],
  ["M9", 199.480, 433.071],
  ["M9", 242.680, 433.071],
  ["M9", 285.880, 433.071],
  ["M9", 329.080, 433.071],
  ["M9", 372.280, 433.071],
  ["M9", 415.480, 433.071],
  ["M9", 458.680, 433.071],
  ["M9", 501.880, 433.071],
  ["M9", 545.080, 433.071],
  ["M9", 588.280, 433.071],
  ["M9", 631.480, 433.071],
  ["M9", 669.280, 433.071],
]

[[coverage.exclude]]
module = "rse_core_ctrl"
text = ["default: state <= CLEAR"]
reason = "the run sequence uses six of the eight state codes, and every arm of the case moves only between those six, so no input reaches the two unused codes"

# Die of release 1.3: the tile of 100.44 x 140.13 um in the 3:2 outline of
# 674.73 x 449.82 um, which its trial route supported
[[goal]]
figure = "die_area_um2"
max = 303600
