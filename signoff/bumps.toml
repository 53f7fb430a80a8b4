# Written by flow/bumps.tcl through make bumps from the floorplan; regenerate, do not edit.
[power]
sources.VDD = [
  ["M9", 40.171, 24.680],
  ["M9", 40.171, 30.680],
  ["M9", 40.171, 36.680],
  ["M9", 33.921, 24.680],
  ["M9", 33.921, 30.680],
  ["M9", 33.921, 36.680],
  ["M9", 27.671, 24.680],
  ["M9", 27.671, 30.680],
  ["M9", 27.671, 36.680],
  ["M9", 40.171, 124.680],
  ["M9", 40.171, 130.680],
  ["M9", 40.171, 136.680],
  ["M9", 33.921, 124.680],
  ["M9", 33.921, 130.680],
  ["M9", 33.921, 136.680],
  ["M9", 27.671, 124.680],
  ["M9", 27.671, 130.680],
  ["M9", 27.671, 136.680],
  ["M9", 40.171, 224.680],
  ["M9", 40.171, 230.680],
  ["M9", 40.171, 236.680],
  ["M9", 33.921, 224.680],
  ["M9", 33.921, 230.680],
  ["M9", 33.921, 236.680],
  ["M9", 27.671, 224.680],
  ["M9", 27.671, 230.680],
  ["M9", 27.671, 236.680],
  ["M9", 90.171, 74.680],
  ["M9", 90.171, 80.680],
  ["M9", 90.171, 86.680],
  ["M9", 83.921, 74.680],
  ["M9", 83.921, 80.680],
  ["M9", 83.921, 86.680],
  ["M9", 77.671, 74.680],
  ["M9", 77.671, 80.680],
  ["M9", 77.671, 86.680],
  ["M9", 90.171, 174.680],
  ["M9", 90.171, 180.680],
  ["M9", 90.171, 186.680],
  ["M9", 83.921, 174.680],
  ["M9", 83.921, 180.680],
  ["M9", 83.921, 186.680],
  ["M9", 77.671, 174.680],
  ["M9", 77.671, 180.680],
  ["M9", 77.671, 186.680],
  ["M9", 140.171, 24.680],
  ["M9", 140.171, 30.680],
  ["M9", 140.171, 36.680],
  ["M9", 133.921, 24.680],
  ["M9", 133.921, 30.680],
  ["M9", 133.921, 36.680],
  ["M9", 127.671, 24.680],
  ["M9", 127.671, 30.680],
  ["M9", 127.671, 36.680],
  ["M9", 140.171, 124.680],
  ["M9", 140.171, 130.680],
  ["M9", 140.171, 136.680],
  ["M9", 133.921, 124.680],
  ["M9", 133.921, 130.680],
  ["M9", 133.921, 136.680],
  ["M9", 127.671, 124.680],
  ["M9", 127.671, 130.680],
  ["M9", 127.671, 136.680],
  ["M9", 140.171, 224.680],
  ["M9", 140.171, 230.680],
  ["M9", 140.171, 236.680],
  ["M9", 133.921, 224.680],
  ["M9", 133.921, 230.680],
  ["M9", 133.921, 236.680],
  ["M9", 127.671, 224.680],
  ["M9", 127.671, 230.680],
  ["M9", 127.671, 236.680],
  ["M9", 190.171, 74.680],
  ["M9", 190.171, 80.680],
  ["M9", 190.171, 86.680],
  ["M9", 183.921, 74.680],
  ["M9", 183.921, 80.680],
  ["M9", 183.921, 86.680],
  ["M9", 177.671, 74.680],
  ["M9", 177.671, 80.680],
  ["M9", 177.671, 86.680],
  ["M9", 190.171, 174.680],
  ["M9", 190.171, 180.680],
  ["M9", 190.171, 186.680],
  ["M9", 183.921, 174.680],
  ["M9", 183.921, 180.680],
  ["M9", 183.921, 186.680],
  ["M9", 177.671, 174.680],
  ["M9", 177.671, 180.680],
  ["M9", 177.671, 186.680],
  ["M9", 240.171, 24.680],
  ["M9", 240.171, 30.680],
  ["M9", 240.171, 36.680],
  ["M9", 233.921, 24.680],
  ["M9", 233.921, 30.680],
  ["M9", 233.921, 36.680],
  ["M9", 227.671, 24.680],
  ["M9", 227.671, 30.680],
  ["M9", 227.671, 36.680],
  ["M9", 240.171, 124.680],
  ["M9", 240.171, 130.680],
  ["M9", 240.171, 136.680],
  ["M9", 233.921, 124.680],
  ["M9", 233.921, 130.680],
  ["M9", 233.921, 136.680],
  ["M9", 227.671, 124.680],
  ["M9", 227.671, 130.680],
  ["M9", 227.671, 136.680],
  ["M9", 240.171, 224.680],
  ["M9", 240.171, 230.680],
  ["M9", 240.171, 236.680],
  ["M9", 233.921, 224.680],
  ["M9", 233.921, 230.680],
  ["M9", 233.921, 236.680],
  ["M9", 227.671, 224.680],
  ["M9", 227.671, 230.680],
  ["M9", 227.671, 236.680],
  ["M9", 290.171, 74.680],
  ["M9", 290.171, 80.680],
  ["M9", 290.171, 86.680],
  ["M9", 283.921, 74.680],
  ["M9", 283.921, 80.680],
  ["M9", 283.921, 86.680],
  ["M9", 277.671, 74.680],
  ["M9", 277.671, 80.680],
  ["M9", 277.671, 86.680],
  ["M9", 290.171, 174.680],
  ["M9", 290.171, 180.680],
  ["M9", 290.171, 186.680],
  ["M9", 283.921, 174.680],
  ["M9", 283.921, 180.680],
  ["M9", 283.921, 186.680],
  ["M9", 277.671, 174.680],
  ["M9", 277.671, 180.680],
  ["M9", 277.671, 186.680],
  ["M9", 340.171, 24.680],
  ["M9", 340.171, 30.680],
  ["M9", 340.171, 36.680],
  ["M9", 333.921, 24.680],
  ["M9", 333.921, 30.680],
  ["M9", 333.921, 36.680],
  ["M9", 327.671, 24.680],
  ["M9", 327.671, 30.680],
  ["M9", 327.671, 36.680],
  ["M9", 340.171, 124.680],
  ["M9", 340.171, 130.680],
  ["M9", 340.171, 136.680],
  ["M9", 333.921, 124.680],
  ["M9", 333.921, 130.680],
  ["M9", 333.921, 136.680],
  ["M9", 327.671, 124.680],
  ["M9", 327.671, 130.680],
  ["M9", 327.671, 136.680],
  ["M9", 340.171, 224.680],
  ["M9", 340.171, 230.680],
  ["M9", 340.171, 236.680],
  ["M9", 333.921, 224.680],
  ["M9", 333.921, 230.680],
  ["M9", 333.921, 236.680],
  ["M9", 327.671, 224.680],
  ["M9", 327.671, 230.680],
  ["M9", 327.671, 236.680],
  ["M9", 390.171, 74.680],
  ["M9", 390.171, 80.680],
  ["M9", 390.171, 86.680],
  ["M9", 383.921, 74.680],
  ["M9", 383.921, 80.680],
  ["M9", 383.921, 86.680],
  ["M9", 377.671, 74.680],
  ["M9", 377.671, 80.680],
  ["M9", 377.671, 86.680],
  ["M9", 390.171, 174.680],
  ["M9", 390.171, 180.680],
  ["M9", 390.171, 186.680],
  ["M9", 383.921, 174.680],
  ["M9", 383.921, 180.680],
  ["M9", 383.921, 186.680],
  ["M9", 377.671, 174.680],
  ["M9", 377.671, 180.680],
  ["M9", 377.671, 186.680],
]
sources.VSS = [
  ["M9", 37.046, 74.680],
  ["M9", 37.046, 80.680],
  ["M9", 37.046, 86.680],
  ["M9", 30.796, 74.680],
  ["M9", 30.796, 80.680],
  ["M9", 30.796, 86.680],
  ["M9", 24.546, 74.680],
  ["M9", 24.546, 80.680],
  ["M9", 24.546, 86.680],
  ["M9", 37.046, 174.680],
  ["M9", 37.046, 180.680],
  ["M9", 37.046, 186.680],
  ["M9", 30.796, 174.680],
  ["M9", 30.796, 180.680],
  ["M9", 30.796, 186.680],
  ["M9", 24.546, 174.680],
  ["M9", 24.546, 180.680],
  ["M9", 24.546, 186.680],
  ["M9", 87.046, 24.680],
  ["M9", 87.046, 30.680],
  ["M9", 87.046, 36.680],
  ["M9", 80.796, 24.680],
  ["M9", 80.796, 30.680],
  ["M9", 80.796, 36.680],
  ["M9", 74.546, 24.680],
  ["M9", 74.546, 30.680],
  ["M9", 74.546, 36.680],
  ["M9", 87.046, 124.680],
  ["M9", 87.046, 130.680],
  ["M9", 87.046, 136.680],
  ["M9", 80.796, 124.680],
  ["M9", 80.796, 130.680],
  ["M9", 80.796, 136.680],
  ["M9", 74.546, 124.680],
  ["M9", 74.546, 130.680],
  ["M9", 74.546, 136.680],
  ["M9", 87.046, 224.680],
  ["M9", 87.046, 230.680],
  ["M9", 87.046, 236.680],
  ["M9", 80.796, 224.680],
  ["M9", 80.796, 230.680],
  ["M9", 80.796, 236.680],
  ["M9", 74.546, 224.680],
  ["M9", 74.546, 230.680],
  ["M9", 74.546, 236.680],
  ["M9", 137.046, 74.680],
  ["M9", 137.046, 80.680],
  ["M9", 137.046, 86.680],
  ["M9", 130.796, 74.680],
  ["M9", 130.796, 80.680],
  ["M9", 130.796, 86.680],
  ["M9", 124.546, 74.680],
  ["M9", 124.546, 80.680],
  ["M9", 124.546, 86.680],
  ["M9", 137.046, 174.680],
  ["M9", 137.046, 180.680],
  ["M9", 137.046, 186.680],
  ["M9", 130.796, 174.680],
  ["M9", 130.796, 180.680],
  ["M9", 130.796, 186.680],
  ["M9", 124.546, 174.680],
  ["M9", 124.546, 180.680],
  ["M9", 124.546, 186.680],
  ["M9", 187.046, 24.680],
  ["M9", 187.046, 30.680],
  ["M9", 187.046, 36.680],
  ["M9", 180.796, 24.680],
  ["M9", 180.796, 30.680],
  ["M9", 180.796, 36.680],
  ["M9", 174.546, 24.680],
  ["M9", 174.546, 30.680],
  ["M9", 174.546, 36.680],
  ["M9", 187.046, 124.680],
  ["M9", 187.046, 130.680],
  ["M9", 187.046, 136.680],
  ["M9", 180.796, 124.680],
  ["M9", 180.796, 130.680],
  ["M9", 180.796, 136.680],
  ["M9", 174.546, 124.680],
  ["M9", 174.546, 130.680],
  ["M9", 174.546, 136.680],
  ["M9", 187.046, 224.680],
  ["M9", 187.046, 230.680],
  ["M9", 187.046, 236.680],
  ["M9", 180.796, 224.680],
  ["M9", 180.796, 230.680],
  ["M9", 180.796, 236.680],
  ["M9", 174.546, 224.680],
  ["M9", 174.546, 230.680],
  ["M9", 174.546, 236.680],
  ["M9", 237.046, 74.680],
  ["M9", 237.046, 80.680],
  ["M9", 237.046, 86.680],
  ["M9", 230.796, 74.680],
  ["M9", 230.796, 80.680],
  ["M9", 230.796, 86.680],
  ["M9", 224.546, 74.680],
  ["M9", 224.546, 80.680],
  ["M9", 224.546, 86.680],
  ["M9", 237.046, 174.680],
  ["M9", 237.046, 180.680],
  ["M9", 237.046, 186.680],
  ["M9", 230.796, 174.680],
  ["M9", 230.796, 180.680],
  ["M9", 230.796, 186.680],
  ["M9", 224.546, 174.680],
  ["M9", 224.546, 180.680],
  ["M9", 224.546, 186.680],
  ["M9", 287.046, 24.680],
  ["M9", 287.046, 30.680],
  ["M9", 287.046, 36.680],
  ["M9", 280.796, 24.680],
  ["M9", 280.796, 30.680],
  ["M9", 280.796, 36.680],
  ["M9", 274.546, 24.680],
  ["M9", 274.546, 30.680],
  ["M9", 274.546, 36.680],
  ["M9", 287.046, 124.680],
  ["M9", 287.046, 130.680],
  ["M9", 287.046, 136.680],
  ["M9", 280.796, 124.680],
  ["M9", 280.796, 130.680],
  ["M9", 280.796, 136.680],
  ["M9", 274.546, 124.680],
  ["M9", 274.546, 130.680],
  ["M9", 274.546, 136.680],
  ["M9", 287.046, 224.680],
  ["M9", 287.046, 230.680],
  ["M9", 287.046, 236.680],
  ["M9", 280.796, 224.680],
  ["M9", 280.796, 230.680],
  ["M9", 280.796, 236.680],
  ["M9", 274.546, 224.680],
  ["M9", 274.546, 230.680],
  ["M9", 274.546, 236.680],
  ["M9", 337.046, 74.680],
  ["M9", 337.046, 80.680],
  ["M9", 337.046, 86.680],
  ["M9", 330.796, 74.680],
  ["M9", 330.796, 80.680],
  ["M9", 330.796, 86.680],
  ["M9", 324.546, 74.680],
  ["M9", 324.546, 80.680],
  ["M9", 324.546, 86.680],
  ["M9", 337.046, 174.680],
  ["M9", 337.046, 180.680],
  ["M9", 337.046, 186.680],
  ["M9", 330.796, 174.680],
  ["M9", 330.796, 180.680],
  ["M9", 330.796, 186.680],
  ["M9", 324.546, 174.680],
  ["M9", 324.546, 180.680],
  ["M9", 324.546, 186.680],
  ["M9", 387.046, 24.680],
  ["M9", 387.046, 30.680],
  ["M9", 387.046, 36.680],
  ["M9", 380.796, 24.680],
  ["M9", 380.796, 30.680],
  ["M9", 380.796, 36.680],
  ["M9", 374.546, 24.680],
  ["M9", 374.546, 30.680],
  ["M9", 374.546, 36.680],
  ["M9", 387.046, 124.680],
  ["M9", 387.046, 130.680],
  ["M9", 387.046, 136.680],
  ["M9", 380.796, 124.680],
  ["M9", 380.796, 130.680],
  ["M9", 380.796, 136.680],
  ["M9", 374.546, 124.680],
  ["M9", 374.546, 130.680],
  ["M9", 374.546, 136.680],
  ["M9", 387.046, 224.680],
  ["M9", 387.046, 230.680],
  ["M9", 387.046, 236.680],
  ["M9", 380.796, 224.680],
  ["M9", 380.796, 230.680],
  ["M9", 380.796, 236.680],
  ["M9", 374.546, 224.680],
  ["M9", 374.546, 230.680],
  ["M9", 374.546, 236.680],
]
