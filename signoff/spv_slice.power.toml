# Feed points of the bump map: one on each M9 strap of the bump's net under its landing
[power]
sources.VDD = [
  ["M9", 3.750, 4.540],
  ["M9", 3.750, 96.442],
  ["M9", 53.750, 50.000],
  ["M9", 48.750, 50.000],
  ["M9", 43.750, 50.000],
  ["M9", 103.750, 4.540],
  ["M9", 98.750, 4.540],
  ["M9", 93.750, 4.540],
  ["M9", 103.750, 96.442],
  ["M9", 98.750, 96.442],
  ["M9", 93.750, 96.442],
  ["M9", 153.750, 50.000],
  ["M9", 148.750, 50.000],
  ["M9", 143.750, 50.000],
  ["M9", 203.750, 4.540],
  ["M9", 198.750, 4.540],
  ["M9", 193.750, 4.540],
  ["M9", 203.750, 96.442],
  ["M9", 198.750, 96.442],
  ["M9", 193.750, 96.442],
  ["M9", 253.750, 50.000],
  ["M9", 248.750, 50.000],
  ["M9", 243.750, 50.000],
  ["M9", 303.750, 4.540],
  ["M9", 298.750, 4.540],
  ["M9", 293.750, 4.540],
  ["M9", 303.750, 96.442],
  ["M9", 298.750, 96.442],
  ["M9", 293.750, 96.442],
  ["M9", 353.750, 50.000],
  ["M9", 348.750, 50.000],
  ["M9", 343.750, 50.000],
  ["M9", 403.750, 4.540],
  ["M9", 398.750, 4.540],
  ["M9", 393.750, 4.540],
  ["M9", 403.750, 96.442],
  ["M9", 398.750, 96.442],
  ["M9", 393.750, 96.442],
]
sources.VSS = [
  ["M9", 6.250, 50.000],
  ["M9", 56.250, 5.940],
  ["M9", 51.250, 5.940],
  ["M9", 46.250, 5.940],
  ["M9", 56.250, 97.843],
  ["M9", 51.250, 97.843],
  ["M9", 46.250, 97.843],
  ["M9", 106.250, 50.000],
  ["M9", 101.250, 50.000],
  ["M9", 96.250, 50.000],
  ["M9", 156.250, 5.940],
  ["M9", 151.250, 5.940],
  ["M9", 146.250, 5.940],
  ["M9", 156.250, 97.843],
  ["M9", 151.250, 97.843],
  ["M9", 146.250, 97.843],
  ["M9", 206.250, 50.000],
  ["M9", 201.250, 50.000],
  ["M9", 196.250, 50.000],
  ["M9", 256.250, 5.940],
  ["M9", 251.250, 5.940],
  ["M9", 246.250, 5.940],
  ["M9", 256.250, 97.843],
  ["M9", 251.250, 97.843],
  ["M9", 246.250, 97.843],
  ["M9", 306.250, 50.000],
  ["M9", 301.250, 50.000],
  ["M9", 296.250, 50.000],
  ["M9", 356.250, 5.940],
  ["M9", 351.250, 5.940],
  ["M9", 346.250, 5.940],
  ["M9", 356.250, 97.843],
  ["M9", 351.250, 97.843],
  ["M9", 346.250, 97.843],
  ["M9", 406.250, 50.000],
  ["M9", 401.250, 50.000],
  ["M9", 396.250, 50.000],
]
