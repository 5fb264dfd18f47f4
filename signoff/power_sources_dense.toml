# IR sources of biskra_cpe_dense, written by flow/pdn.tcl from the power grid
# bumps at 50.0 um, 20.0 um landing squares on M9
#   VDD bump at 10.700 29.936
#   VSS bump at 60.700 29.936
#   VDD bump at 110.700 29.936
#   VSS bump at 160.700 29.936
#   VDD bump at 210.700 29.936
#   VSS bump at 10.700 79.936
#   VDD bump at 60.700 79.936
#   VSS bump at 110.700 79.936
#   VDD bump at 160.700 79.936
#   VSS bump at 210.700 79.936
[power]
sources.VDD = [
  ["M9", 15.850, 37.450],
  ["M9", 15.850, 32.050],
  ["M9", 15.850, 26.650],
  ["M9", 15.850, 21.250],
  ["M9", 10.450, 37.450],
  ["M9", 10.450, 32.050],
  ["M9", 10.450, 26.650],
  ["M9", 10.450, 21.250],
  ["M9", 5.050, 37.450],
  ["M9", 5.050, 32.050],
  ["M9", 5.050, 26.650],
  ["M9", 5.050, 21.250],
  ["M9", 118.450, 37.450],
  ["M9", 118.450, 32.050],
  ["M9", 118.450, 26.650],
  ["M9", 118.450, 21.250],
  ["M9", 113.050, 37.450],
  ["M9", 113.050, 32.050],
  ["M9", 113.050, 26.650],
  ["M9", 113.050, 21.250],
  ["M9", 107.650, 37.450],
  ["M9", 107.650, 32.050],
  ["M9", 107.650, 26.650],
  ["M9", 107.650, 21.250],
  ["M9", 102.250, 37.450],
  ["M9", 102.250, 32.050],
  ["M9", 102.250, 26.650],
  ["M9", 102.250, 21.250],
  ["M9", 215.650, 37.450],
  ["M9", 215.650, 32.050],
  ["M9", 215.650, 26.650],
  ["M9", 215.650, 21.250],
  ["M9", 210.250, 37.450],
  ["M9", 210.250, 32.050],
  ["M9", 210.250, 26.650],
  ["M9", 210.250, 21.250],
  ["M9", 204.850, 37.450],
  ["M9", 204.850, 32.050],
  ["M9", 204.850, 26.650],
  ["M9", 204.850, 21.250],
  ["M9", 69.850, 86.050],
  ["M9", 69.850, 80.650],
  ["M9", 69.850, 75.250],
  ["M9", 64.450, 86.050],
  ["M9", 64.450, 80.650],
  ["M9", 64.450, 75.250],
  ["M9", 59.050, 86.050],
  ["M9", 59.050, 80.650],
  ["M9", 59.050, 75.250],
  ["M9", 53.650, 86.050],
  ["M9", 53.650, 80.650],
  ["M9", 53.650, 75.250],
  ["M9", 167.050, 86.050],
  ["M9", 167.050, 80.650],
  ["M9", 167.050, 75.250],
  ["M9", 161.650, 86.050],
  ["M9", 161.650, 80.650],
  ["M9", 161.650, 75.250],
  ["M9", 156.250, 86.050],
  ["M9", 156.250, 80.650],
  ["M9", 156.250, 75.250],
  ["M9", 150.850, 86.050],
  ["M9", 150.850, 80.650],
  ["M9", 150.850, 75.250]
]
sources.VSS = [
  ["M9", 67.150, 34.750],
  ["M9", 67.150, 29.350],
  ["M9", 67.150, 23.950],
  ["M9", 61.750, 34.750],
  ["M9", 61.750, 29.350],
  ["M9", 61.750, 23.950],
  ["M9", 56.350, 34.750],
  ["M9", 56.350, 29.350],
  ["M9", 56.350, 23.950],
  ["M9", 50.950, 34.750],
  ["M9", 50.950, 29.350],
  ["M9", 50.950, 23.950],
  ["M9", 169.750, 34.750],
  ["M9", 169.750, 29.350],
  ["M9", 169.750, 23.950],
  ["M9", 164.350, 34.750],
  ["M9", 164.350, 29.350],
  ["M9", 164.350, 23.950],
  ["M9", 158.950, 34.750],
  ["M9", 158.950, 29.350],
  ["M9", 158.950, 23.950],
  ["M9", 153.550, 34.750],
  ["M9", 153.550, 29.350],
  ["M9", 153.550, 23.950],
  ["M9", 18.550, 88.750],
  ["M9", 18.550, 83.350],
  ["M9", 18.550, 77.950],
  ["M9", 18.550, 72.550],
  ["M9", 13.150, 88.750],
  ["M9", 13.150, 83.350],
  ["M9", 13.150, 77.950],
  ["M9", 13.150, 72.550],
  ["M9", 7.750, 88.750],
  ["M9", 7.750, 83.350],
  ["M9", 7.750, 77.950],
  ["M9", 7.750, 72.550],
  ["M9", 2.350, 88.750],
  ["M9", 2.350, 83.350],
  ["M9", 2.350, 77.950],
  ["M9", 2.350, 72.550],
  ["M9", 115.750, 88.750],
  ["M9", 115.750, 83.350],
  ["M9", 115.750, 77.950],
  ["M9", 115.750, 72.550],
  ["M9", 110.350, 88.750],
  ["M9", 110.350, 83.350],
  ["M9", 110.350, 77.950],
  ["M9", 110.350, 72.550],
  ["M9", 104.950, 88.750],
  ["M9", 104.950, 83.350],
  ["M9", 104.950, 77.950],
  ["M9", 104.950, 72.550],
  ["M9", 218.350, 88.750],
  ["M9", 218.350, 83.350],
  ["M9", 218.350, 77.950],
  ["M9", 218.350, 72.550],
  ["M9", 212.950, 88.750],
  ["M9", 212.950, 83.350],
  ["M9", 212.950, 77.950],
  ["M9", 212.950, 72.550],
  ["M9", 207.550, 88.750],
  ["M9", 207.550, 83.350],
  ["M9", 207.550, 77.950],
  ["M9", 207.550, 72.550],
  ["M9", 202.150, 88.750],
  ["M9", 202.150, 83.350],
  ["M9", 202.150, 77.950],
  ["M9", 202.150, 72.550]
]
