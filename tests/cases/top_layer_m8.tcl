# Flow settings with signal routing up to M8, which the floorplan check must refuse
set signal_layers M2-M8
