# the 115 MHz level, judged at its own full load as well
include = "signoff/arendal_ogc.toml"
name = "arendal_ogc-five_taps_b"

# five feed points per rail in all, alternating between the edges: VDD from the north at the outer and centre taps, VSS from the south
[power]
sources.VDD = [["TopMetal1", 269.64, 1824.52], ["TopMetal1", 818.84, 5.00], ["TopMetal1", 1368.04, 1824.52], ["TopMetal1", 1917.24, 5.00], ["TopMetal1", 2466.44, 1824.52]]
sources.VSS = [["TopMetal1", 289.64, 5.00], ["TopMetal1", 838.84, 1824.52], ["TopMetal1", 1388.04, 5.00], ["TopMetal1", 1937.24, 1824.52], ["TopMetal1", 2486.44, 5.00]]
