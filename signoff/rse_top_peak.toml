# Engine top power at the peak

include = ["signoff/rse_top.toml", "$tile_power"]
name = "rse_top-peak"

# Every tile runs the peak traffic here, so each one is counted at its own
# peak power and not at its workload power. make power-points writes that
# figure from the tile's peak run into a one-line file,
# power.macro_mw.rse_tile = N, and passes it as -D tile_power=FILE, since a
# variable expands to text and the power figure must be a number. The
# default includes the top's configuration again, which adds nothing and
# leaves each tile at its workload power.
[vars]
tile_power = "signoff/rse_top.toml"

# Every candidate pair inside the cutoff with a non-zero exponential
[power]
workload = "+test=stalls +case=peak"
