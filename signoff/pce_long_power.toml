# Supply feed points of pce_long, none until its final layout is built; scripts/power_sources.py
# writes them from the final DEF
