# Feed points of the bump map: one on each M9 strap of the bump's net under its landing
[power]
sources.VDD = [
  ["M9", 2.300, 4.540],
  ["M9", 2.300, 94.650],
  ["M9", 52.300, 50.000],
  ["M9", 102.300, 4.540],
  ["M9", 102.300, 94.650],
  ["M9", 152.300, 50.000],
  ["M9", 202.300, 4.540],
  ["M9", 202.300, 94.650],
  ["M9", 252.300, 50.000],
  ["M9", 302.300, 4.540],
  ["M9", 302.300, 94.650],
  ["M9", 352.300, 50.000],
]
sources.VSS = [
  ["M9", 4.900, 50.000],
  ["M9", 54.900, 5.840],
  ["M9", 54.900, 95.950],
  ["M9", 104.900, 50.000],
  ["M9", 154.900, 5.840],
  ["M9", 154.900, 95.950],
  ["M9", 204.900, 50.000],
  ["M9", 254.900, 5.840],
  ["M9", 254.900, 95.950],
  ["M9", 304.900, 50.000],
  ["M9", 354.900, 5.840],
  ["M9", 354.900, 95.950],
]
