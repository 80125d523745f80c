# Supply feed points, written by scripts/power_sources.py --every 2
[power]
sources.VDD = [
  ["TopMetal1", 80.080, 40.000],
  ["TopMetal1", 80.080, 340.000],
  ["TopMetal1", 80.080, 640.000],
  ["TopMetal1", 80.080, 940.000],
  ["TopMetal1", 80.080, 1240.000],
  ["TopMetal1", 80.080, 1540.000],
  ["TopMetal1", 180.080, 40.000],
  ["TopMetal1", 180.080, 340.000],
  ["TopMetal1", 180.080, 640.000],
  ["TopMetal1", 180.080, 940.000],
  ["TopMetal1", 180.080, 1240.000],
  ["TopMetal1", 180.080, 1540.000],
  ["TopMetal1", 280.080, 40.000],
  ["TopMetal1", 280.080, 340.000],
  ["TopMetal1", 280.080, 640.000],
  ["TopMetal1", 280.080, 940.000],
  ["TopMetal1", 280.080, 1240.000],
  ["TopMetal1", 280.080, 1540.000],
  ["TopMetal1", 380.080, 40.000],
  ["TopMetal1", 380.080, 340.000],
  ["TopMetal1", 380.080, 640.000],
  ["TopMetal1", 380.080, 940.000],
  ["TopMetal1", 380.080, 1240.000],
  ["TopMetal1", 380.080, 1540.000],
  ["TopMetal1", 480.080, 40.000],
  ["TopMetal1", 480.080, 340.000],
  ["TopMetal1", 480.080, 640.000],
  ["TopMetal1", 480.080, 940.000],
  ["TopMetal1", 480.080, 1240.000],
  ["TopMetal1", 480.080, 1540.000],
  ["TopMetal1", 580.080, 40.000],
  ["TopMetal1", 580.080, 340.000],
  ["TopMetal1", 580.080, 640.000],
  ["TopMetal1", 580.080, 940.000],
  ["TopMetal1", 580.080, 1240.000],
  ["TopMetal1", 580.080, 1540.000],
  ["TopMetal1", 680.080, 40.000],
  ["TopMetal1", 680.080, 340.000],
  ["TopMetal1", 680.080, 640.000],
  ["TopMetal1", 680.080, 940.000],
  ["TopMetal1", 680.080, 1240.000],
  ["TopMetal1", 680.080, 1540.000],
  ["TopMetal1", 780.080, 40.000],
  ["TopMetal1", 780.080, 340.000],
  ["TopMetal1", 780.080, 640.000],
  ["TopMetal1", 780.080, 940.000],
  ["TopMetal1", 780.080, 1240.000],
  ["TopMetal1", 780.080, 1540.000],
  ["TopMetal1", 880.080, 40.000],
  ["TopMetal1", 880.080, 340.000],
  ["TopMetal1", 880.080, 640.000],
  ["TopMetal1", 880.080, 940.000],
  ["TopMetal1", 880.080, 1240.000],
  ["TopMetal1", 880.080, 1540.000],
  ["TopMetal1", 980.080, 40.000],
  ["TopMetal1", 980.080, 340.000],
  ["TopMetal1", 980.080, 640.000],
  ["TopMetal1", 980.080, 940.000],
  ["TopMetal1", 980.080, 1240.000],
  ["TopMetal1", 980.080, 1540.000],
  ["TopMetal1", 1080.080, 40.000],
  ["TopMetal1", 1080.080, 340.000],
  ["TopMetal1", 1080.080, 640.000],
  ["TopMetal1", 1080.080, 940.000],
  ["TopMetal1", 1080.080, 1240.000],
  ["TopMetal1", 1080.080, 1540.000],
  ["TopMetal1", 1180.080, 40.000],
  ["TopMetal1", 1180.080, 340.000],
  ["TopMetal1", 1180.080, 640.000],
  ["TopMetal1", 1180.080, 940.000],
  ["TopMetal1", 1180.080, 1240.000],
  ["TopMetal1", 1180.080, 1540.000],
  ["TopMetal1", 1280.080, 40.000],
  ["TopMetal1", 1280.080, 340.000],
  ["TopMetal1", 1280.080, 640.000],
  ["TopMetal1", 1280.080, 940.000],
  ["TopMetal1", 1280.080, 1240.000],
  ["TopMetal1", 1280.080, 1540.000],
  ["TopMetal1", 1380.080, 40.000],
  ["TopMetal1", 1380.080, 340.000],
  ["TopMetal1", 1380.080, 640.000],
  ["TopMetal1", 1380.080, 940.000],
  ["TopMetal1", 1380.080, 1240.000],
  ["TopMetal1", 1380.080, 1540.000],
  ["TopMetal1", 1480.080, 40.000],
  ["TopMetal1", 1480.080, 340.000],
  ["TopMetal1", 1480.080, 640.000],
  ["TopMetal1", 1480.080, 940.000],
  ["TopMetal1", 1480.080, 1240.000],
  ["TopMetal1", 1480.080, 1540.000],
  ["TopMetal1", 1580.080, 40.000],
  ["TopMetal1", 1580.080, 340.000],
  ["TopMetal1", 1580.080, 640.000],
  ["TopMetal1", 1580.080, 940.000],
  ["TopMetal1", 1580.080, 1240.000],
  ["TopMetal1", 1580.080, 1540.000],
  ["TopMetal1", 1680.080, 40.000],
  ["TopMetal1", 1680.080, 340.000],
  ["TopMetal1", 1680.080, 640.000],
  ["TopMetal1", 1680.080, 940.000],
  ["TopMetal1", 1680.080, 1240.000],
  ["TopMetal1", 1680.080, 1540.000],
  ["TopMetal1", 1780.080, 40.000],
  ["TopMetal1", 1780.080, 340.000],
  ["TopMetal1", 1780.080, 640.000],
  ["TopMetal1", 1780.080, 940.000],
  ["TopMetal1", 1780.080, 1240.000],
  ["TopMetal1", 1780.080, 1540.000],
  ["TopMetal1", 1880.080, 40.000],
  ["TopMetal1", 1880.080, 340.000],
  ["TopMetal1", 1880.080, 640.000],
  ["TopMetal1", 1880.080, 940.000],
  ["TopMetal1", 1880.080, 1240.000],
  ["TopMetal1", 1880.080, 1540.000],
  ["TopMetal1", 1980.080, 40.000],
  ["TopMetal1", 1980.080, 340.000],
  ["TopMetal1", 1980.080, 640.000],
  ["TopMetal1", 1980.080, 940.000],
  ["TopMetal1", 1980.080, 1240.000],
  ["TopMetal1", 1980.080, 1540.000],
  ["TopMetal1", 2080.080, 40.000],
  ["TopMetal1", 2080.080, 340.000],
  ["TopMetal1", 2080.080, 640.000],
  ["TopMetal1", 2080.080, 940.000],
  ["TopMetal1", 2080.080, 1240.000],
  ["TopMetal1", 2080.080, 1540.000],
  ["TopMetal1", 2180.080, 40.000],
  ["TopMetal1", 2180.080, 340.000],
  ["TopMetal1", 2180.080, 640.000],
  ["TopMetal1", 2180.080, 940.000],
  ["TopMetal1", 2180.080, 1240.000],
  ["TopMetal1", 2180.080, 1540.000],
  ["TopMetal1", 2280.080, 40.000],
  ["TopMetal1", 2280.080, 340.000],
  ["TopMetal1", 2280.080, 640.000],
  ["TopMetal1", 2280.080, 940.000],
  ["TopMetal1", 2280.080, 1240.000],
  ["TopMetal1", 2280.080, 1540.000],
  ["TopMetal1", 2380.080, 40.000],
  ["TopMetal1", 2380.080, 340.000],
  ["TopMetal1", 2380.080, 640.000],
  ["TopMetal1", 2380.080, 940.000],
  ["TopMetal1", 2380.080, 1240.000],
  ["TopMetal1", 2380.080, 1540.000],
  ["TopMetal1", 2480.080, 40.000],
  ["TopMetal1", 2480.080, 340.000],
  ["TopMetal1", 2480.080, 640.000],
  ["TopMetal1", 2480.080, 940.000],
  ["TopMetal1", 2480.080, 1240.000],
  ["TopMetal1", 2480.080, 1540.000],
  ["TopMetal1", 2580.080, 40.000],
  ["TopMetal1", 2580.080, 340.000],
  ["TopMetal1", 2580.080, 640.000],
  ["TopMetal1", 2580.080, 940.000],
  ["TopMetal1", 2580.080, 1240.000],
  ["TopMetal1", 2580.080, 1540.000],
  ["TopMetal1", 2680.080, 40.000],
  ["TopMetal1", 2680.080, 340.000],
  ["TopMetal1", 2680.080, 640.000],
  ["TopMetal1", 2680.080, 940.000],
  ["TopMetal1", 2680.080, 1240.000],
  ["TopMetal1", 2680.080, 1540.000],
  ["TopMetal1", 2780.080, 40.000],
  ["TopMetal1", 2780.080, 340.000],
  ["TopMetal1", 2780.080, 640.000],
  ["TopMetal1", 2780.080, 940.000],
  ["TopMetal1", 2780.080, 1240.000],
  ["TopMetal1", 2780.080, 1540.000],
  ["TopMetal1", 2880.080, 40.000],
  ["TopMetal1", 2880.080, 340.000],
  ["TopMetal1", 2880.080, 640.000],
  ["TopMetal1", 2880.080, 940.000],
  ["TopMetal1", 2880.080, 1240.000],
  ["TopMetal1", 2880.080, 1540.000],
  ["TopMetal1", 2980.080, 40.000],
  ["TopMetal1", 2980.080, 340.000],
  ["TopMetal1", 2980.080, 640.000],
  ["TopMetal1", 2980.080, 940.000],
  ["TopMetal1", 2980.080, 1240.000],
  ["TopMetal1", 2980.080, 1540.000],
  ["TopMetal1", 3080.080, 40.000],
  ["TopMetal1", 3080.080, 340.000],
  ["TopMetal1", 3080.080, 640.000],
  ["TopMetal1", 3080.080, 940.000],
  ["TopMetal1", 3080.080, 1240.000],
  ["TopMetal1", 3080.080, 1540.000],
  ["TopMetal1", 3180.080, 40.000],
  ["TopMetal1", 3180.080, 340.000],
  ["TopMetal1", 3180.080, 640.000],
  ["TopMetal1", 3180.080, 940.000],
  ["TopMetal1", 3180.080, 1240.000],
  ["TopMetal1", 3180.080, 1540.000],
  ["TopMetal1", 3280.080, 40.000],
  ["TopMetal1", 3280.080, 340.000],
  ["TopMetal1", 3280.080, 640.000],
  ["TopMetal1", 3280.080, 940.000],
  ["TopMetal1", 3280.080, 1240.000],
  ["TopMetal1", 3280.080, 1540.000],
]
sources.VSS = [
  ["TopMetal1", 30.080, 115.000],
  ["TopMetal1", 30.080, 415.000],
  ["TopMetal1", 30.080, 715.000],
  ["TopMetal1", 30.080, 1015.000],
  ["TopMetal1", 30.080, 1315.000],
  ["TopMetal1", 130.080, 115.000],
  ["TopMetal1", 130.080, 415.000],
  ["TopMetal1", 130.080, 715.000],
  ["TopMetal1", 130.080, 1015.000],
  ["TopMetal1", 130.080, 1315.000],
  ["TopMetal1", 230.080, 115.000],
  ["TopMetal1", 230.080, 415.000],
  ["TopMetal1", 230.080, 715.000],
  ["TopMetal1", 230.080, 1015.000],
  ["TopMetal1", 230.080, 1315.000],
  ["TopMetal1", 330.080, 115.000],
  ["TopMetal1", 330.080, 415.000],
  ["TopMetal1", 330.080, 715.000],
  ["TopMetal1", 330.080, 1015.000],
  ["TopMetal1", 330.080, 1315.000],
  ["TopMetal1", 430.080, 115.000],
  ["TopMetal1", 430.080, 415.000],
  ["TopMetal1", 430.080, 715.000],
  ["TopMetal1", 430.080, 1015.000],
  ["TopMetal1", 430.080, 1315.000],
  ["TopMetal1", 530.080, 115.000],
  ["TopMetal1", 530.080, 415.000],
  ["TopMetal1", 530.080, 715.000],
  ["TopMetal1", 530.080, 1015.000],
  ["TopMetal1", 530.080, 1315.000],
  ["TopMetal1", 630.080, 115.000],
  ["TopMetal1", 630.080, 415.000],
  ["TopMetal1", 630.080, 715.000],
  ["TopMetal1", 630.080, 1015.000],
  ["TopMetal1", 630.080, 1315.000],
  ["TopMetal1", 730.080, 115.000],
  ["TopMetal1", 730.080, 415.000],
  ["TopMetal1", 730.080, 715.000],
  ["TopMetal1", 730.080, 1015.000],
  ["TopMetal1", 730.080, 1315.000],
  ["TopMetal1", 830.080, 115.000],
  ["TopMetal1", 830.080, 415.000],
  ["TopMetal1", 830.080, 715.000],
  ["TopMetal1", 830.080, 1015.000],
  ["TopMetal1", 830.080, 1315.000],
  ["TopMetal1", 930.080, 115.000],
  ["TopMetal1", 930.080, 415.000],
  ["TopMetal1", 930.080, 715.000],
  ["TopMetal1", 930.080, 1015.000],
  ["TopMetal1", 930.080, 1315.000],
  ["TopMetal1", 1030.080, 115.000],
  ["TopMetal1", 1030.080, 415.000],
  ["TopMetal1", 1030.080, 715.000],
  ["TopMetal1", 1030.080, 1015.000],
  ["TopMetal1", 1030.080, 1315.000],
  ["TopMetal1", 1130.080, 115.000],
  ["TopMetal1", 1130.080, 415.000],
  ["TopMetal1", 1130.080, 715.000],
  ["TopMetal1", 1130.080, 1015.000],
  ["TopMetal1", 1130.080, 1315.000],
  ["TopMetal1", 1230.080, 115.000],
  ["TopMetal1", 1230.080, 415.000],
  ["TopMetal1", 1230.080, 715.000],
  ["TopMetal1", 1230.080, 1015.000],
  ["TopMetal1", 1230.080, 1315.000],
  ["TopMetal1", 1330.080, 115.000],
  ["TopMetal1", 1330.080, 415.000],
  ["TopMetal1", 1330.080, 715.000],
  ["TopMetal1", 1330.080, 1015.000],
  ["TopMetal1", 1330.080, 1315.000],
  ["TopMetal1", 1430.080, 115.000],
  ["TopMetal1", 1430.080, 415.000],
  ["TopMetal1", 1430.080, 715.000],
  ["TopMetal1", 1430.080, 1015.000],
  ["TopMetal1", 1430.080, 1315.000],
  ["TopMetal1", 1530.080, 115.000],
  ["TopMetal1", 1530.080, 415.000],
  ["TopMetal1", 1530.080, 715.000],
  ["TopMetal1", 1530.080, 1015.000],
  ["TopMetal1", 1530.080, 1315.000],
  ["TopMetal1", 1630.080, 115.000],
  ["TopMetal1", 1630.080, 415.000],
  ["TopMetal1", 1630.080, 715.000],
  ["TopMetal1", 1630.080, 1015.000],
  ["TopMetal1", 1630.080, 1315.000],
  ["TopMetal1", 1730.080, 115.000],
  ["TopMetal1", 1730.080, 415.000],
  ["TopMetal1", 1730.080, 715.000],
  ["TopMetal1", 1730.080, 1015.000],
  ["TopMetal1", 1730.080, 1315.000],
  ["TopMetal1", 1830.080, 115.000],
  ["TopMetal1", 1830.080, 415.000],
  ["TopMetal1", 1830.080, 715.000],
  ["TopMetal1", 1830.080, 1015.000],
  ["TopMetal1", 1830.080, 1315.000],
  ["TopMetal1", 1930.080, 115.000],
  ["TopMetal1", 1930.080, 415.000],
  ["TopMetal1", 1930.080, 715.000],
  ["TopMetal1", 1930.080, 1015.000],
  ["TopMetal1", 1930.080, 1315.000],
  ["TopMetal1", 2030.080, 115.000],
  ["TopMetal1", 2030.080, 415.000],
  ["TopMetal1", 2030.080, 715.000],
  ["TopMetal1", 2030.080, 1015.000],
  ["TopMetal1", 2030.080, 1315.000],
  ["TopMetal1", 2130.080, 115.000],
  ["TopMetal1", 2130.080, 415.000],
  ["TopMetal1", 2130.080, 715.000],
  ["TopMetal1", 2130.080, 1015.000],
  ["TopMetal1", 2130.080, 1315.000],
  ["TopMetal1", 2230.080, 115.000],
  ["TopMetal1", 2230.080, 415.000],
  ["TopMetal1", 2230.080, 715.000],
  ["TopMetal1", 2230.080, 1015.000],
  ["TopMetal1", 2230.080, 1315.000],
  ["TopMetal1", 2330.080, 115.000],
  ["TopMetal1", 2330.080, 415.000],
  ["TopMetal1", 2330.080, 715.000],
  ["TopMetal1", 2330.080, 1015.000],
  ["TopMetal1", 2330.080, 1315.000],
  ["TopMetal1", 2430.080, 115.000],
  ["TopMetal1", 2430.080, 415.000],
  ["TopMetal1", 2430.080, 715.000],
  ["TopMetal1", 2430.080, 1015.000],
  ["TopMetal1", 2430.080, 1315.000],
  ["TopMetal1", 2530.080, 115.000],
  ["TopMetal1", 2530.080, 415.000],
  ["TopMetal1", 2530.080, 715.000],
  ["TopMetal1", 2530.080, 1015.000],
  ["TopMetal1", 2530.080, 1315.000],
  ["TopMetal1", 2630.080, 115.000],
  ["TopMetal1", 2630.080, 415.000],
  ["TopMetal1", 2630.080, 715.000],
  ["TopMetal1", 2630.080, 1015.000],
  ["TopMetal1", 2630.080, 1315.000],
  ["TopMetal1", 2730.080, 115.000],
  ["TopMetal1", 2730.080, 415.000],
  ["TopMetal1", 2730.080, 715.000],
  ["TopMetal1", 2730.080, 1015.000],
  ["TopMetal1", 2730.080, 1315.000],
  ["TopMetal1", 2830.080, 115.000],
  ["TopMetal1", 2830.080, 415.000],
  ["TopMetal1", 2830.080, 715.000],
  ["TopMetal1", 2830.080, 1015.000],
  ["TopMetal1", 2830.080, 1315.000],
  ["TopMetal1", 2930.080, 115.000],
  ["TopMetal1", 2930.080, 415.000],
  ["TopMetal1", 2930.080, 715.000],
  ["TopMetal1", 2930.080, 1015.000],
  ["TopMetal1", 2930.080, 1315.000],
  ["TopMetal1", 3030.080, 115.000],
  ["TopMetal1", 3030.080, 415.000],
  ["TopMetal1", 3030.080, 715.000],
  ["TopMetal1", 3030.080, 1015.000],
  ["TopMetal1", 3030.080, 1315.000],
  ["TopMetal1", 3130.080, 115.000],
  ["TopMetal1", 3130.080, 415.000],
  ["TopMetal1", 3130.080, 715.000],
  ["TopMetal1", 3130.080, 1015.000],
  ["TopMetal1", 3130.080, 1315.000],
  ["TopMetal1", 3230.080, 115.000],
  ["TopMetal1", 3230.080, 415.000],
  ["TopMetal1", 3230.080, 715.000],
  ["TopMetal1", 3230.080, 1015.000],
  ["TopMetal1", 3230.080, 1315.000],
]
