# IR sources of biskra_cpe, written by flow/pdn.tcl from the power grid
# bumps at 50.0 um, 20.0 um landing squares on M9
#   VDD bump at 20.960 29.936
#   VSS bump at 70.960 29.936
#   VDD bump at 120.960 29.936
#   VSS bump at 170.960 29.936
#   VDD bump at 220.960 29.936
#   VSS bump at 20.960 79.936
#   VDD bump at 70.960 79.936
#   VSS bump at 120.960 79.936
#   VDD bump at 170.960 79.936
#   VSS bump at 220.960 79.936
[power]
sources.VDD = [
  ["M9", 26.650, 37.450],
  ["M9", 26.650, 32.050],
  ["M9", 26.650, 26.650],
  ["M9", 26.650, 21.250],
  ["M9", 21.250, 37.450],
  ["M9", 21.250, 32.050],
  ["M9", 21.250, 26.650],
  ["M9", 21.250, 21.250],
  ["M9", 15.850, 37.450],
  ["M9", 15.850, 32.050],
  ["M9", 15.850, 26.650],
  ["M9", 15.850, 21.250],
  ["M9", 129.250, 37.450],
  ["M9", 129.250, 32.050],
  ["M9", 129.250, 26.650],
  ["M9", 129.250, 21.250],
  ["M9", 123.850, 37.450],
  ["M9", 123.850, 32.050],
  ["M9", 123.850, 26.650],
  ["M9", 123.850, 21.250],
  ["M9", 118.450, 37.450],
  ["M9", 118.450, 32.050],
  ["M9", 118.450, 26.650],
  ["M9", 118.450, 21.250],
  ["M9", 113.050, 37.450],
  ["M9", 113.050, 32.050],
  ["M9", 113.050, 26.650],
  ["M9", 113.050, 21.250],
  ["M9", 226.450, 37.450],
  ["M9", 226.450, 32.050],
  ["M9", 226.450, 26.650],
  ["M9", 226.450, 21.250],
  ["M9", 221.050, 37.450],
  ["M9", 221.050, 32.050],
  ["M9", 221.050, 26.650],
  ["M9", 221.050, 21.250],
  ["M9", 215.650, 37.450],
  ["M9", 215.650, 32.050],
  ["M9", 215.650, 26.650],
  ["M9", 215.650, 21.250],
  ["M9", 80.650, 86.050],
  ["M9", 80.650, 80.650],
  ["M9", 80.650, 75.250],
  ["M9", 75.250, 86.050],
  ["M9", 75.250, 80.650],
  ["M9", 75.250, 75.250],
  ["M9", 69.850, 86.050],
  ["M9", 69.850, 80.650],
  ["M9", 69.850, 75.250],
  ["M9", 64.450, 86.050],
  ["M9", 64.450, 80.650],
  ["M9", 64.450, 75.250],
  ["M9", 177.850, 86.050],
  ["M9", 177.850, 80.650],
  ["M9", 177.850, 75.250],
  ["M9", 172.450, 86.050],
  ["M9", 172.450, 80.650],
  ["M9", 172.450, 75.250],
  ["M9", 167.050, 86.050],
  ["M9", 167.050, 80.650],
  ["M9", 167.050, 75.250],
  ["M9", 161.650, 86.050],
  ["M9", 161.650, 80.650],
  ["M9", 161.650, 75.250]
]
sources.VSS = [
  ["M9", 77.950, 34.750],
  ["M9", 77.950, 29.350],
  ["M9", 77.950, 23.950],
  ["M9", 72.550, 34.750],
  ["M9", 72.550, 29.350],
  ["M9", 72.550, 23.950],
  ["M9", 67.150, 34.750],
  ["M9", 67.150, 29.350],
  ["M9", 67.150, 23.950],
  ["M9", 61.750, 34.750],
  ["M9", 61.750, 29.350],
  ["M9", 61.750, 23.950],
  ["M9", 180.550, 34.750],
  ["M9", 180.550, 29.350],
  ["M9", 180.550, 23.950],
  ["M9", 175.150, 34.750],
  ["M9", 175.150, 29.350],
  ["M9", 175.150, 23.950],
  ["M9", 169.750, 34.750],
  ["M9", 169.750, 29.350],
  ["M9", 169.750, 23.950],
  ["M9", 164.350, 34.750],
  ["M9", 164.350, 29.350],
  ["M9", 164.350, 23.950],
  ["M9", 29.350, 88.750],
  ["M9", 29.350, 83.350],
  ["M9", 29.350, 77.950],
  ["M9", 29.350, 72.550],
  ["M9", 23.950, 88.750],
  ["M9", 23.950, 83.350],
  ["M9", 23.950, 77.950],
  ["M9", 23.950, 72.550],
  ["M9", 18.550, 88.750],
  ["M9", 18.550, 83.350],
  ["M9", 18.550, 77.950],
  ["M9", 18.550, 72.550],
  ["M9", 13.150, 88.750],
  ["M9", 13.150, 83.350],
  ["M9", 13.150, 77.950],
  ["M9", 13.150, 72.550],
  ["M9", 126.550, 88.750],
  ["M9", 126.550, 83.350],
  ["M9", 126.550, 77.950],
  ["M9", 126.550, 72.550],
  ["M9", 121.150, 88.750],
  ["M9", 121.150, 83.350],
  ["M9", 121.150, 77.950],
  ["M9", 121.150, 72.550],
  ["M9", 115.750, 88.750],
  ["M9", 115.750, 83.350],
  ["M9", 115.750, 77.950],
  ["M9", 115.750, 72.550],
  ["M9", 229.150, 88.750],
  ["M9", 229.150, 83.350],
  ["M9", 229.150, 77.950],
  ["M9", 229.150, 72.550],
  ["M9", 223.750, 88.750],
  ["M9", 223.750, 83.350],
  ["M9", 223.750, 77.950],
  ["M9", 223.750, 72.550],
  ["M9", 218.350, 88.750],
  ["M9", 218.350, 83.350],
  ["M9", 218.350, 77.950],
  ["M9", 218.350, 72.550],
  ["M9", 212.950, 88.750],
  ["M9", 212.950, 83.350],
  ["M9", 212.950, 77.950],
  ["M9", 212.950, 72.550]
]
