# Written by flow/bumps.tcl through make bumps from the floorplan; regenerate, do not edit.
[power]
sources.VDD = [
  ["M9", 36.285, 22.520],
  ["M9", 36.285, 28.520],
  ["M9", 36.285, 34.520],
  ["M9", 30.035, 22.520],
  ["M9", 30.035, 28.520],
  ["M9", 30.035, 34.520],
  ["M9", 23.785, 22.520],
  ["M9", 23.785, 28.520],
  ["M9", 23.785, 34.520],
  ["M9", 36.285, 122.520],
  ["M9", 36.285, 128.520],
  ["M9", 36.285, 134.520],
  ["M9", 30.035, 122.520],
  ["M9", 30.035, 128.520],
  ["M9", 30.035, 134.520],
  ["M9", 23.785, 122.520],
  ["M9", 23.785, 128.520],
  ["M9", 23.785, 134.520],
  ["M9", 36.285, 222.520],
  ["M9", 36.285, 228.520],
  ["M9", 36.285, 234.520],
  ["M9", 30.035, 222.520],
  ["M9", 30.035, 228.520],
  ["M9", 30.035, 234.520],
  ["M9", 23.785, 222.520],
  ["M9", 23.785, 228.520],
  ["M9", 23.785, 234.520],
  ["M9", 86.285, 72.520],
  ["M9", 86.285, 78.520],
  ["M9", 86.285, 84.520],
  ["M9", 80.035, 72.520],
  ["M9", 80.035, 78.520],
  ["M9", 80.035, 84.520],
  ["M9", 73.785, 72.520],
  ["M9", 73.785, 78.520],
  ["M9", 73.785, 84.520],
  ["M9", 86.285, 172.520],
  ["M9", 86.285, 178.520],
  ["M9", 86.285, 184.520],
  ["M9", 80.035, 172.520],
  ["M9", 80.035, 178.520],
  ["M9", 80.035, 184.520],
  ["M9", 73.785, 172.520],
  ["M9", 73.785, 178.520],
  ["M9", 73.785, 184.520],
  ["M9", 136.285, 22.520],
  ["M9", 136.285, 28.520],
  ["M9", 136.285, 34.520],
  ["M9", 130.035, 22.520],
  ["M9", 130.035, 28.520],
  ["M9", 130.035, 34.520],
  ["M9", 123.785, 22.520],
  ["M9", 123.785, 28.520],
  ["M9", 123.785, 34.520],
  ["M9", 136.285, 122.520],
  ["M9", 136.285, 128.520],
  ["M9", 136.285, 134.520],
  ["M9", 130.035, 122.520],
  ["M9", 130.035, 128.520],
  ["M9", 130.035, 134.520],
  ["M9", 123.785, 122.520],
  ["M9", 123.785, 128.520],
  ["M9", 123.785, 134.520],
  ["M9", 136.285, 222.520],
  ["M9", 136.285, 228.520],
  ["M9", 136.285, 234.520],
  ["M9", 130.035, 222.520],
  ["M9", 130.035, 228.520],
  ["M9", 130.035, 234.520],
  ["M9", 123.785, 222.520],
  ["M9", 123.785, 228.520],
  ["M9", 123.785, 234.520],
  ["M9", 186.285, 72.520],
  ["M9", 186.285, 78.520],
  ["M9", 186.285, 84.520],
  ["M9", 180.035, 72.520],
  ["M9", 180.035, 78.520],
  ["M9", 180.035, 84.520],
  ["M9", 173.785, 72.520],
  ["M9", 173.785, 78.520],
  ["M9", 173.785, 84.520],
  ["M9", 186.285, 172.520],
  ["M9", 186.285, 178.520],
  ["M9", 186.285, 184.520],
  ["M9", 180.035, 172.520],
  ["M9", 180.035, 178.520],
  ["M9", 180.035, 184.520],
  ["M9", 173.785, 172.520],
  ["M9", 173.785, 178.520],
  ["M9", 173.785, 184.520],
  ["M9", 236.285, 22.520],
  ["M9", 236.285, 28.520],
  ["M9", 236.285, 34.520],
  ["M9", 230.035, 22.520],
  ["M9", 230.035, 28.520],
  ["M9", 230.035, 34.520],
  ["M9", 223.785, 22.520],
  ["M9", 223.785, 28.520],
  ["M9", 223.785, 34.520],
  ["M9", 236.285, 122.520],
  ["M9", 236.285, 128.520],
  ["M9", 236.285, 134.520],
  ["M9", 230.035, 122.520],
  ["M9", 230.035, 128.520],
  ["M9", 230.035, 134.520],
  ["M9", 223.785, 122.520],
  ["M9", 223.785, 128.520],
  ["M9", 223.785, 134.520],
  ["M9", 236.285, 222.520],
  ["M9", 236.285, 228.520],
  ["M9", 236.285, 234.520],
  ["M9", 230.035, 222.520],
  ["M9", 230.035, 228.520],
  ["M9", 230.035, 234.520],
  ["M9", 223.785, 222.520],
  ["M9", 223.785, 228.520],
  ["M9", 223.785, 234.520],
  ["M9", 286.285, 72.520],
  ["M9", 286.285, 78.520],
  ["M9", 286.285, 84.520],
  ["M9", 280.035, 72.520],
  ["M9", 280.035, 78.520],
  ["M9", 280.035, 84.520],
  ["M9", 273.785, 72.520],
  ["M9", 273.785, 78.520],
  ["M9", 273.785, 84.520],
  ["M9", 286.285, 172.520],
  ["M9", 286.285, 178.520],
  ["M9", 286.285, 184.520],
  ["M9", 280.035, 172.520],
  ["M9", 280.035, 178.520],
  ["M9", 280.035, 184.520],
  ["M9", 273.785, 172.520],
  ["M9", 273.785, 178.520],
  ["M9", 273.785, 184.520],
  ["M9", 336.285, 22.520],
  ["M9", 336.285, 28.520],
  ["M9", 336.285, 34.520],
  ["M9", 330.035, 22.520],
  ["M9", 330.035, 28.520],
  ["M9", 330.035, 34.520],
  ["M9", 323.785, 22.520],
  ["M9", 323.785, 28.520],
  ["M9", 323.785, 34.520],
  ["M9", 336.285, 122.520],
  ["M9", 336.285, 128.520],
  ["M9", 336.285, 134.520],
  ["M9", 330.035, 122.520],
  ["M9", 330.035, 128.520],
  ["M9", 330.035, 134.520],
  ["M9", 323.785, 122.520],
  ["M9", 323.785, 128.520],
  ["M9", 323.785, 134.520],
  ["M9", 336.285, 222.520],
  ["M9", 336.285, 228.520],
  ["M9", 336.285, 234.520],
  ["M9", 330.035, 222.520],
  ["M9", 330.035, 228.520],
  ["M9", 330.035, 234.520],
  ["M9", 323.785, 222.520],
  ["M9", 323.785, 228.520],
  ["M9", 323.785, 234.520],
  ["M9", 386.285, 72.520],
  ["M9", 386.285, 78.520],
  ["M9", 386.285, 84.520],
  ["M9", 380.035, 72.520],
  ["M9", 380.035, 78.520],
  ["M9", 380.035, 84.520],
  ["M9", 373.785, 72.520],
  ["M9", 373.785, 78.520],
  ["M9", 373.785, 84.520],
  ["M9", 386.285, 172.520],
  ["M9", 386.285, 178.520],
  ["M9", 386.285, 184.520],
  ["M9", 380.035, 172.520],
  ["M9", 380.035, 178.520],
  ["M9", 380.035, 184.520],
  ["M9", 373.785, 172.520],
  ["M9", 373.785, 178.520],
  ["M9", 373.785, 184.520],
]
sources.VSS = [
  ["M9", 33.160, 72.520],
  ["M9", 33.160, 78.520],
  ["M9", 33.160, 84.520],
  ["M9", 26.910, 72.520],
  ["M9", 26.910, 78.520],
  ["M9", 26.910, 84.520],
  ["M9", 20.660, 72.520],
  ["M9", 20.660, 78.520],
  ["M9", 20.660, 84.520],
  ["M9", 33.160, 172.520],
  ["M9", 33.160, 178.520],
  ["M9", 33.160, 184.520],
  ["M9", 26.910, 172.520],
  ["M9", 26.910, 178.520],
  ["M9", 26.910, 184.520],
  ["M9", 20.660, 172.520],
  ["M9", 20.660, 178.520],
  ["M9", 20.660, 184.520],
  ["M9", 83.160, 22.520],
  ["M9", 83.160, 28.520],
  ["M9", 83.160, 34.520],
  ["M9", 76.910, 22.520],
  ["M9", 76.910, 28.520],
  ["M9", 76.910, 34.520],
  ["M9", 70.660, 22.520],
  ["M9", 70.660, 28.520],
  ["M9", 70.660, 34.520],
  ["M9", 83.160, 122.520],
  ["M9", 83.160, 128.520],
  ["M9", 83.160, 134.520],
  ["M9", 76.910, 122.520],
  ["M9", 76.910, 128.520],
  ["M9", 76.910, 134.520],
  ["M9", 70.660, 122.520],
  ["M9", 70.660, 128.520],
  ["M9", 70.660, 134.520],
  ["M9", 83.160, 222.520],
  ["M9", 83.160, 228.520],
  ["M9", 83.160, 234.520],
  ["M9", 76.910, 222.520],
  ["M9", 76.910, 228.520],
  ["M9", 76.910, 234.520],
  ["M9", 70.660, 222.520],
  ["M9", 70.660, 228.520],
  ["M9", 70.660, 234.520],
  ["M9", 133.160, 72.520],
  ["M9", 133.160, 78.520],
  ["M9", 133.160, 84.520],
  ["M9", 126.910, 72.520],
  ["M9", 126.910, 78.520],
  ["M9", 126.910, 84.520],
  ["M9", 120.660, 72.520],
  ["M9", 120.660, 78.520],
  ["M9", 120.660, 84.520],
  ["M9", 133.160, 172.520],
  ["M9", 133.160, 178.520],
  ["M9", 133.160, 184.520],
  ["M9", 126.910, 172.520],
  ["M9", 126.910, 178.520],
  ["M9", 126.910, 184.520],
  ["M9", 120.660, 172.520],
  ["M9", 120.660, 178.520],
  ["M9", 120.660, 184.520],
  ["M9", 183.160, 22.520],
  ["M9", 183.160, 28.520],
  ["M9", 183.160, 34.520],
  ["M9", 176.910, 22.520],
  ["M9", 176.910, 28.520],
  ["M9", 176.910, 34.520],
  ["M9", 170.660, 22.520],
  ["M9", 170.660, 28.520],
  ["M9", 170.660, 34.520],
  ["M9", 183.160, 122.520],
  ["M9", 183.160, 128.520],
  ["M9", 183.160, 134.520],
  ["M9", 176.910, 122.520],
  ["M9", 176.910, 128.520],
  ["M9", 176.910, 134.520],
  ["M9", 170.660, 122.520],
  ["M9", 170.660, 128.520],
  ["M9", 170.660, 134.520],
  ["M9", 183.160, 222.520],
  ["M9", 183.160, 228.520],
  ["M9", 183.160, 234.520],
  ["M9", 176.910, 222.520],
  ["M9", 176.910, 228.520],
  ["M9", 176.910, 234.520],
  ["M9", 170.660, 222.520],
  ["M9", 170.660, 228.520],
  ["M9", 170.660, 234.520],
  ["M9", 233.160, 72.520],
  ["M9", 233.160, 78.520],
  ["M9", 233.160, 84.520],
  ["M9", 226.910, 72.520],
  ["M9", 226.910, 78.520],
  ["M9", 226.910, 84.520],
  ["M9", 220.660, 72.520],
  ["M9", 220.660, 78.520],
  ["M9", 220.660, 84.520],
  ["M9", 233.160, 172.520],
  ["M9", 233.160, 178.520],
  ["M9", 233.160, 184.520],
  ["M9", 226.910, 172.520],
  ["M9", 226.910, 178.520],
  ["M9", 226.910, 184.520],
  ["M9", 220.660, 172.520],
  ["M9", 220.660, 178.520],
  ["M9", 220.660, 184.520],
  ["M9", 283.160, 22.520],
  ["M9", 283.160, 28.520],
  ["M9", 283.160, 34.520],
  ["M9", 276.910, 22.520],
  ["M9", 276.910, 28.520],
  ["M9", 276.910, 34.520],
  ["M9", 270.660, 22.520],
  ["M9", 270.660, 28.520],
  ["M9", 270.660, 34.520],
  ["M9", 283.160, 122.520],
  ["M9", 283.160, 128.520],
  ["M9", 283.160, 134.520],
  ["M9", 276.910, 122.520],
  ["M9", 276.910, 128.520],
  ["M9", 276.910, 134.520],
  ["M9", 270.660, 122.520],
  ["M9", 270.660, 128.520],
  ["M9", 270.660, 134.520],
  ["M9", 283.160, 222.520],
  ["M9", 283.160, 228.520],
  ["M9", 283.160, 234.520],
  ["M9", 276.910, 222.520],
  ["M9", 276.910, 228.520],
  ["M9", 276.910, 234.520],
  ["M9", 270.660, 222.520],
  ["M9", 270.660, 228.520],
  ["M9", 270.660, 234.520],
  ["M9", 333.160, 72.520],
  ["M9", 333.160, 78.520],
  ["M9", 333.160, 84.520],
  ["M9", 326.910, 72.520],
  ["M9", 326.910, 78.520],
  ["M9", 326.910, 84.520],
  ["M9", 320.660, 72.520],
  ["M9", 320.660, 78.520],
  ["M9", 320.660, 84.520],
  ["M9", 333.160, 172.520],
  ["M9", 333.160, 178.520],
  ["M9", 333.160, 184.520],
  ["M9", 326.910, 172.520],
  ["M9", 326.910, 178.520],
  ["M9", 326.910, 184.520],
  ["M9", 320.660, 172.520],
  ["M9", 320.660, 178.520],
  ["M9", 320.660, 184.520],
  ["M9", 383.160, 22.520],
  ["M9", 383.160, 28.520],
  ["M9", 383.160, 34.520],
  ["M9", 376.910, 22.520],
  ["M9", 376.910, 28.520],
  ["M9", 376.910, 34.520],
  ["M9", 370.660, 22.520],
  ["M9", 370.660, 28.520],
  ["M9", 370.660, 34.520],
  ["M9", 383.160, 122.520],
  ["M9", 383.160, 128.520],
  ["M9", 383.160, 134.520],
  ["M9", 376.910, 122.520],
  ["M9", 376.910, 128.520],
  ["M9", 376.910, 134.520],
  ["M9", 370.660, 122.520],
  ["M9", 370.660, 128.520],
  ["M9", 370.660, 134.520],
  ["M9", 383.160, 222.520],
  ["M9", 383.160, 228.520],
  ["M9", 383.160, 234.520],
  ["M9", 376.910, 222.520],
  ["M9", 376.910, 228.520],
  ["M9", 376.910, 234.520],
  ["M9", 370.660, 222.520],
  ["M9", 370.660, 228.520],
  ["M9", 370.660, 234.520],
]
