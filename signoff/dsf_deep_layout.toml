# layout-side settings of the derivative's sign-off

[decks]
# The extra rules run on one core for over an hour at this size, so they are left to the release run.
extra_rules = false

# The chip's TopMetal2 straps are taken as horizontal, VDD and VSS alternating, each net every 150 um,
# and each feeds the block only where it crosses a TopMetal1 stripe of its own net.
# feed points below are written by flow/power_sources.py from the final DEF
[power]
sources.VDD = [
]
sources.VSS = [
]
