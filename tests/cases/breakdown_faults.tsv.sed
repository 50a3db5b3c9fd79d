# ===========================================================================
# breakdown_faults.tsv.sed  Faults for a power table of pfe
# ===========================================================================

# Trunk, balance pads and taps of clk without power, near 2% of the clock
# network and 0.5% of the total
/^clk_\(trunk\|tap\)_[0-9_pad]*\t/s/\t[^\t]*\t[^\t]*\t[^\t]*\t[^\t]*$/\t0.0\t0.0\t0.0\t0.0/

# First instance cut after its cell
2s/\t[^\t]*\t[^\t]*\t[^\t]*\t[^\t]*$//

# Second instance gone
3d
