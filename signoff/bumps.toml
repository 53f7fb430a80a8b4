# Written by flow/bumps.tcl through make bumps from the floorplan; regenerate, do not edit.
[power]
sources.VDD = [
  ["M9", 35.410, 24.680],
  ["M9", 35.410, 30.680],
  ["M9", 35.410, 36.680],
  ["M9", 35.410, 124.680],
  ["M9", 35.410, 130.680],
  ["M9", 35.410, 136.680],
  ["M9", 35.410, 224.680],
  ["M9", 35.410, 230.680],
  ["M9", 35.410, 236.680],
  ["M9", 85.410, 74.680],
  ["M9", 85.410, 80.680],
  ["M9", 85.410, 86.680],
  ["M9", 85.410, 174.680],
  ["M9", 85.410, 180.680],
  ["M9", 85.410, 186.680],
  ["M9", 135.410, 24.680],
  ["M9", 135.410, 30.680],
  ["M9", 135.410, 36.680],
  ["M9", 135.410, 124.680],
  ["M9", 135.410, 130.680],
  ["M9", 135.410, 136.680],
  ["M9", 135.410, 224.680],
  ["M9", 135.410, 230.680],
  ["M9", 135.410, 236.680],
  ["M9", 185.410, 74.680],
  ["M9", 185.410, 80.680],
  ["M9", 185.410, 86.680],
  ["M9", 185.410, 174.680],
  ["M9", 185.410, 180.680],
  ["M9", 185.410, 186.680],
  ["M9", 235.410, 24.680],
  ["M9", 235.410, 30.680],
  ["M9", 235.410, 36.680],
  ["M9", 235.410, 124.680],
  ["M9", 235.410, 130.680],
  ["M9", 235.410, 136.680],
  ["M9", 235.410, 224.680],
  ["M9", 235.410, 230.680],
  ["M9", 235.410, 236.680],
  ["M9", 285.410, 74.680],
  ["M9", 285.410, 80.680],
  ["M9", 285.410, 86.680],
  ["M9", 285.410, 174.680],
  ["M9", 285.410, 180.680],
  ["M9", 285.410, 186.680],
  ["M9", 335.410, 24.680],
  ["M9", 335.410, 30.680],
  ["M9", 335.410, 36.680],
  ["M9", 335.410, 124.680],
  ["M9", 335.410, 130.680],
  ["M9", 335.410, 136.680],
  ["M9", 335.410, 224.680],
  ["M9", 335.410, 230.680],
  ["M9", 335.410, 236.680],
  ["M9", 385.410, 74.680],
  ["M9", 385.410, 80.680],
  ["M9", 385.410, 86.680],
  ["M9", 385.410, 174.680],
  ["M9", 385.410, 180.680],
  ["M9", 385.410, 186.680],
]
sources.VSS = [
  ["M9", 29.160, 74.680],
  ["M9", 29.160, 80.680],
  ["M9", 29.160, 86.680],
  ["M9", 29.160, 174.680],
  ["M9", 29.160, 180.680],
  ["M9", 29.160, 186.680],
  ["M9", 79.160, 24.680],
  ["M9", 79.160, 30.680],
  ["M9", 79.160, 36.680],
  ["M9", 79.160, 124.680],
  ["M9", 79.160, 130.680],
  ["M9", 79.160, 136.680],
  ["M9", 79.160, 224.680],
  ["M9", 79.160, 230.680],
  ["M9", 79.160, 236.680],
  ["M9", 129.160, 74.680],
  ["M9", 129.160, 80.680],
  ["M9", 129.160, 86.680],
  ["M9", 129.160, 174.680],
  ["M9", 129.160, 180.680],
  ["M9", 129.160, 186.680],
  ["M9", 179.160, 24.680],
  ["M9", 179.160, 30.680],
  ["M9", 179.160, 36.680],
  ["M9", 179.160, 124.680],
  ["M9", 179.160, 130.680],
  ["M9", 179.160, 136.680],
  ["M9", 179.160, 224.680],
  ["M9", 179.160, 230.680],
  ["M9", 179.160, 236.680],
  ["M9", 229.160, 74.680],
  ["M9", 229.160, 80.680],
  ["M9", 229.160, 86.680],
  ["M9", 229.160, 174.680],
  ["M9", 229.160, 180.680],
  ["M9", 229.160, 186.680],
  ["M9", 279.160, 24.680],
  ["M9", 279.160, 30.680],
  ["M9", 279.160, 36.680],
  ["M9", 279.160, 124.680],
  ["M9", 279.160, 130.680],
  ["M9", 279.160, 136.680],
  ["M9", 279.160, 224.680],
  ["M9", 279.160, 230.680],
  ["M9", 279.160, 236.680],
  ["M9", 329.160, 74.680],
  ["M9", 329.160, 80.680],
  ["M9", 329.160, 86.680],
  ["M9", 329.160, 174.680],
  ["M9", 329.160, 180.680],
  ["M9", 329.160, 186.680],
  ["M9", 379.160, 24.680],
  ["M9", 379.160, 30.680],
  ["M9", 379.160, 36.680],
  ["M9", 379.160, 124.680],
  ["M9", 379.160, 130.680],
  ["M9", 379.160, 136.680],
  ["M9", 379.160, 224.680],
  ["M9", 379.160, 230.680],
  ["M9", 379.160, 236.680],
]
