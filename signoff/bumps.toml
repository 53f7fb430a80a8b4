# Written by flow/bumps.tcl through make bumps from the floorplan; regenerate, do not edit.
[power]
sources.VDD = [
  ["M9", 39.523, 24.680],
  ["M9", 39.523, 30.680],
  ["M9", 39.523, 36.680],
  ["M9", 33.273, 24.680],
  ["M9", 33.273, 30.680],
  ["M9", 33.273, 36.680],
  ["M9", 27.023, 24.680],
  ["M9", 27.023, 30.680],
  ["M9", 27.023, 36.680],
  ["M9", 39.523, 124.680],
  ["M9", 39.523, 130.680],
  ["M9", 39.523, 136.680],
  ["M9", 33.273, 124.680],
  ["M9", 33.273, 130.680],
  ["M9", 33.273, 136.680],
  ["M9", 27.023, 124.680],
  ["M9", 27.023, 130.680],
  ["M9", 27.023, 136.680],
  ["M9", 39.523, 224.680],
  ["M9", 39.523, 230.680],
  ["M9", 39.523, 236.680],
  ["M9", 33.273, 224.680],
  ["M9", 33.273, 230.680],
  ["M9", 33.273, 236.680],
  ["M9", 27.023, 224.680],
  ["M9", 27.023, 230.680],
  ["M9", 27.023, 236.680],
  ["M9", 89.523, 74.680],
  ["M9", 89.523, 80.680],
  ["M9", 89.523, 86.680],
  ["M9", 83.273, 74.680],
  ["M9", 83.273, 80.680],
  ["M9", 83.273, 86.680],
  ["M9", 77.023, 74.680],
  ["M9", 77.023, 80.680],
  ["M9", 77.023, 86.680],
  ["M9", 89.523, 174.680],
  ["M9", 89.523, 180.680],
  ["M9", 89.523, 186.680],
  ["M9", 83.273, 174.680],
  ["M9", 83.273, 180.680],
  ["M9", 83.273, 186.680],
  ["M9", 77.023, 174.680],
  ["M9", 77.023, 180.680],
  ["M9", 77.023, 186.680],
  ["M9", 139.523, 24.680],
  ["M9", 139.523, 30.680],
  ["M9", 139.523, 36.680],
  ["M9", 133.273, 24.680],
  ["M9", 133.273, 30.680],
  ["M9", 133.273, 36.680],
  ["M9", 127.023, 24.680],
  ["M9", 127.023, 30.680],
  ["M9", 127.023, 36.680],
  ["M9", 139.523, 124.680],
  ["M9", 139.523, 130.680],
  ["M9", 139.523, 136.680],
  ["M9", 133.273, 124.680],
  ["M9", 133.273, 130.680],
  ["M9", 133.273, 136.680],
  ["M9", 127.023, 124.680],
  ["M9", 127.023, 130.680],
  ["M9", 127.023, 136.680],
  ["M9", 139.523, 224.680],
  ["M9", 139.523, 230.680],
  ["M9", 139.523, 236.680],
  ["M9", 133.273, 224.680],
  ["M9", 133.273, 230.680],
  ["M9", 133.273, 236.680],
  ["M9", 127.023, 224.680],
  ["M9", 127.023, 230.680],
  ["M9", 127.023, 236.680],
  ["M9", 189.523, 74.680],
  ["M9", 189.523, 80.680],
  ["M9", 189.523, 86.680],
  ["M9", 183.273, 74.680],
  ["M9", 183.273, 80.680],
  ["M9", 183.273, 86.680],
  ["M9", 177.023, 74.680],
  ["M9", 177.023, 80.680],
  ["M9", 177.023, 86.680],
  ["M9", 189.523, 174.680],
  ["M9", 189.523, 180.680],
  ["M9", 189.523, 186.680],
  ["M9", 183.273, 174.680],
  ["M9", 183.273, 180.680],
  ["M9", 183.273, 186.680],
  ["M9", 177.023, 174.680],
  ["M9", 177.023, 180.680],
  ["M9", 177.023, 186.680],
  ["M9", 239.523, 24.680],
  ["M9", 239.523, 30.680],
  ["M9", 239.523, 36.680],
  ["M9", 233.273, 24.680],
  ["M9", 233.273, 30.680],
  ["M9", 233.273, 36.680],
  ["M9", 227.023, 24.680],
  ["M9", 227.023, 30.680],
  ["M9", 227.023, 36.680],
  ["M9", 239.523, 124.680],
  ["M9", 239.523, 130.680],
  ["M9", 239.523, 136.680],
  ["M9", 233.273, 124.680],
  ["M9", 233.273, 130.680],
  ["M9", 233.273, 136.680],
  ["M9", 227.023, 124.680],
  ["M9", 227.023, 130.680],
  ["M9", 227.023, 136.680],
  ["M9", 239.523, 224.680],
  ["M9", 239.523, 230.680],
  ["M9", 239.523, 236.680],
  ["M9", 233.273, 224.680],
  ["M9", 233.273, 230.680],
  ["M9", 233.273, 236.680],
  ["M9", 227.023, 224.680],
  ["M9", 227.023, 230.680],
  ["M9", 227.023, 236.680],
  ["M9", 289.523, 74.680],
  ["M9", 289.523, 80.680],
  ["M9", 289.523, 86.680],
  ["M9", 283.273, 74.680],
  ["M9", 283.273, 80.680],
  ["M9", 283.273, 86.680],
  ["M9", 277.023, 74.680],
  ["M9", 277.023, 80.680],
  ["M9", 277.023, 86.680],
  ["M9", 289.523, 174.680],
  ["M9", 289.523, 180.680],
  ["M9", 289.523, 186.680],
  ["M9", 283.273, 174.680],
  ["M9", 283.273, 180.680],
  ["M9", 283.273, 186.680],
  ["M9", 277.023, 174.680],
  ["M9", 277.023, 180.680],
  ["M9", 277.023, 186.680],
  ["M9", 339.523, 24.680],
  ["M9", 339.523, 30.680],
  ["M9", 339.523, 36.680],
  ["M9", 333.273, 24.680],
  ["M9", 333.273, 30.680],
  ["M9", 333.273, 36.680],
  ["M9", 327.023, 24.680],
  ["M9", 327.023, 30.680],
  ["M9", 327.023, 36.680],
  ["M9", 339.523, 124.680],
  ["M9", 339.523, 130.680],
  ["M9", 339.523, 136.680],
  ["M9", 333.273, 124.680],
  ["M9", 333.273, 130.680],
  ["M9", 333.273, 136.680],
  ["M9", 327.023, 124.680],
  ["M9", 327.023, 130.680],
  ["M9", 327.023, 136.680],
  ["M9", 339.523, 224.680],
  ["M9", 339.523, 230.680],
  ["M9", 339.523, 236.680],
  ["M9", 333.273, 224.680],
  ["M9", 333.273, 230.680],
  ["M9", 333.273, 236.680],
  ["M9", 327.023, 224.680],
  ["M9", 327.023, 230.680],
  ["M9", 327.023, 236.680],
  ["M9", 389.523, 74.680],
  ["M9", 389.523, 80.680],
  ["M9", 389.523, 86.680],
  ["M9", 383.273, 74.680],
  ["M9", 383.273, 80.680],
  ["M9", 383.273, 86.680],
  ["M9", 377.023, 74.680],
  ["M9", 377.023, 80.680],
  ["M9", 377.023, 86.680],
  ["M9", 389.523, 174.680],
  ["M9", 389.523, 180.680],
  ["M9", 389.523, 186.680],
  ["M9", 383.273, 174.680],
  ["M9", 383.273, 180.680],
  ["M9", 383.273, 186.680],
  ["M9", 377.023, 174.680],
  ["M9", 377.023, 180.680],
  ["M9", 377.023, 186.680],
]
sources.VSS = [
  ["M9", 36.398, 74.680],
  ["M9", 36.398, 80.680],
  ["M9", 36.398, 86.680],
  ["M9", 30.148, 74.680],
  ["M9", 30.148, 80.680],
  ["M9", 30.148, 86.680],
  ["M9", 23.898, 74.680],
  ["M9", 23.898, 80.680],
  ["M9", 23.898, 86.680],
  ["M9", 36.398, 174.680],
  ["M9", 36.398, 180.680],
  ["M9", 36.398, 186.680],
  ["M9", 30.148, 174.680],
  ["M9", 30.148, 180.680],
  ["M9", 30.148, 186.680],
  ["M9", 23.898, 174.680],
  ["M9", 23.898, 180.680],
  ["M9", 23.898, 186.680],
  ["M9", 86.398, 24.680],
  ["M9", 86.398, 30.680],
  ["M9", 86.398, 36.680],
  ["M9", 80.148, 24.680],
  ["M9", 80.148, 30.680],
  ["M9", 80.148, 36.680],
  ["M9", 73.898, 24.680],
  ["M9", 73.898, 30.680],
  ["M9", 73.898, 36.680],
  ["M9", 86.398, 124.680],
  ["M9", 86.398, 130.680],
  ["M9", 86.398, 136.680],
  ["M9", 80.148, 124.680],
  ["M9", 80.148, 130.680],
  ["M9", 80.148, 136.680],
  ["M9", 73.898, 124.680],
  ["M9", 73.898, 130.680],
  ["M9", 73.898, 136.680],
  ["M9", 86.398, 224.680],
  ["M9", 86.398, 230.680],
  ["M9", 86.398, 236.680],
  ["M9", 80.148, 224.680],
  ["M9", 80.148, 230.680],
  ["M9", 80.148, 236.680],
  ["M9", 73.898, 224.680],
  ["M9", 73.898, 230.680],
  ["M9", 73.898, 236.680],
  ["M9", 136.398, 74.680],
  ["M9", 136.398, 80.680],
  ["M9", 136.398, 86.680],
  ["M9", 130.148, 74.680],
  ["M9", 130.148, 80.680],
  ["M9", 130.148, 86.680],
  ["M9", 123.898, 74.680],
  ["M9", 123.898, 80.680],
  ["M9", 123.898, 86.680],
  ["M9", 136.398, 174.680],
  ["M9", 136.398, 180.680],
  ["M9", 136.398, 186.680],
  ["M9", 130.148, 174.680],
  ["M9", 130.148, 180.680],
  ["M9", 130.148, 186.680],
  ["M9", 123.898, 174.680],
  ["M9", 123.898, 180.680],
  ["M9", 123.898, 186.680],
  ["M9", 186.398, 24.680],
  ["M9", 186.398, 30.680],
  ["M9", 186.398, 36.680],
  ["M9", 180.148, 24.680],
  ["M9", 180.148, 30.680],
  ["M9", 180.148, 36.680],
  ["M9", 173.898, 24.680],
  ["M9", 173.898, 30.680],
  ["M9", 173.898, 36.680],
  ["M9", 186.398, 124.680],
  ["M9", 186.398, 130.680],
  ["M9", 186.398, 136.680],
  ["M9", 180.148, 124.680],
  ["M9", 180.148, 130.680],
  ["M9", 180.148, 136.680],
  ["M9", 173.898, 124.680],
  ["M9", 173.898, 130.680],
  ["M9", 173.898, 136.680],
  ["M9", 186.398, 224.680],
  ["M9", 186.398, 230.680],
  ["M9", 186.398, 236.680],
  ["M9", 180.148, 224.680],
  ["M9", 180.148, 230.680],
  ["M9", 180.148, 236.680],
  ["M9", 173.898, 224.680],
  ["M9", 173.898, 230.680],
  ["M9", 173.898, 236.680],
  ["M9", 236.398, 74.680],
  ["M9", 236.398, 80.680],
  ["M9", 236.398, 86.680],
  ["M9", 230.148, 74.680],
  ["M9", 230.148, 80.680],
  ["M9", 230.148, 86.680],
  ["M9", 223.898, 74.680],
  ["M9", 223.898, 80.680],
  ["M9", 223.898, 86.680],
  ["M9", 236.398, 174.680],
  ["M9", 236.398, 180.680],
  ["M9", 236.398, 186.680],
  ["M9", 230.148, 174.680],
  ["M9", 230.148, 180.680],
  ["M9", 230.148, 186.680],
  ["M9", 223.898, 174.680],
  ["M9", 223.898, 180.680],
  ["M9", 223.898, 186.680],
  ["M9", 286.398, 24.680],
  ["M9", 286.398, 30.680],
  ["M9", 286.398, 36.680],
  ["M9", 280.148, 24.680],
  ["M9", 280.148, 30.680],
  ["M9", 280.148, 36.680],
  ["M9", 273.898, 24.680],
  ["M9", 273.898, 30.680],
  ["M9", 273.898, 36.680],
  ["M9", 286.398, 124.680],
  ["M9", 286.398, 130.680],
  ["M9", 286.398, 136.680],
  ["M9", 280.148, 124.680],
  ["M9", 280.148, 130.680],
  ["M9", 280.148, 136.680],
  ["M9", 273.898, 124.680],
  ["M9", 273.898, 130.680],
  ["M9", 273.898, 136.680],
  ["M9", 286.398, 224.680],
  ["M9", 286.398, 230.680],
  ["M9", 286.398, 236.680],
  ["M9", 280.148, 224.680],
  ["M9", 280.148, 230.680],
  ["M9", 280.148, 236.680],
  ["M9", 273.898, 224.680],
  ["M9", 273.898, 230.680],
  ["M9", 273.898, 236.680],
  ["M9", 336.398, 74.680],
  ["M9", 336.398, 80.680],
  ["M9", 336.398, 86.680],
  ["M9", 330.148, 74.680],
  ["M9", 330.148, 80.680],
  ["M9", 330.148, 86.680],
  ["M9", 323.898, 74.680],
  ["M9", 323.898, 80.680],
  ["M9", 323.898, 86.680],
  ["M9", 336.398, 174.680],
  ["M9", 336.398, 180.680],
  ["M9", 336.398, 186.680],
  ["M9", 330.148, 174.680],
  ["M9", 330.148, 180.680],
  ["M9", 330.148, 186.680],
  ["M9", 323.898, 174.680],
  ["M9", 323.898, 180.680],
  ["M9", 323.898, 186.680],
  ["M9", 386.398, 24.680],
  ["M9", 386.398, 30.680],
  ["M9", 386.398, 36.680],
  ["M9", 380.148, 24.680],
  ["M9", 380.148, 30.680],
  ["M9", 380.148, 36.680],
  ["M9", 373.898, 24.680],
  ["M9", 373.898, 30.680],
  ["M9", 373.898, 36.680],
  ["M9", 386.398, 124.680],
  ["M9", 386.398, 130.680],
  ["M9", 386.398, 136.680],
  ["M9", 380.148, 124.680],
  ["M9", 380.148, 130.680],
  ["M9", 380.148, 136.680],
  ["M9", 373.898, 124.680],
  ["M9", 373.898, 130.680],
  ["M9", 373.898, 136.680],
  ["M9", 386.398, 224.680],
  ["M9", 386.398, 230.680],
  ["M9", 386.398, 236.680],
  ["M9", 380.148, 224.680],
  ["M9", 380.148, 230.680],
  ["M9", 380.148, 236.680],
  ["M9", 373.898, 224.680],
  ["M9", 373.898, 230.680],
  ["M9", 373.898, 236.680],
]
