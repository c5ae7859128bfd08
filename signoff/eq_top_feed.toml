# Top level fed by a flip-chip bump array
include = "signoff/eq_top.toml"

# Bumps at a 200 um pitch over the whole block, VDD and VSS in a
# checkerboard, each landed on the nearest TopMetal2 strap of its rail.
# Written by flow/scripts/feed_points.py from the routed layouts.
[power]
sources.VDD = [
  ["TopMetal2", 111.680, 110.000],
  ["TopMetal2", 511.680, 110.000],
  ["TopMetal2", 911.680, 110.000],
  ["TopMetal2", 1311.680, 110.000],
  ["TopMetal2", 1711.680, 110.000],
  ["TopMetal2", 2111.680, 110.000],
  ["TopMetal2", 2511.680, 110.000],
  ["TopMetal2", 2911.680, 110.000],
  ["TopMetal2", 3311.680, 110.000],
  ["TopMetal2", 311.680, 310.000],
  ["TopMetal2", 711.680, 310.000],
  ["TopMetal2", 1111.680, 310.000],
  ["TopMetal2", 1511.680, 310.000],
  ["TopMetal2", 1911.680, 310.000],
  ["TopMetal2", 2311.680, 310.000],
  ["TopMetal2", 2711.680, 310.000],
  ["TopMetal2", 3111.680, 310.000],
  ["TopMetal2", 111.680, 510.000],
  ["TopMetal2", 511.680, 510.000],
  ["TopMetal2", 911.680, 510.000],
  ["TopMetal2", 1311.680, 510.000],
  ["TopMetal2", 1711.680, 510.000],
  ["TopMetal2", 2111.680, 510.000],
  ["TopMetal2", 2511.680, 510.000],
  ["TopMetal2", 2911.680, 510.000],
  ["TopMetal2", 3311.680, 510.000],
  ["TopMetal2", 311.680, 710.000],
  ["TopMetal2", 711.680, 710.000],
  ["TopMetal2", 1111.680, 710.000],
  ["TopMetal2", 1511.680, 710.000],
  ["TopMetal2", 1911.680, 710.000],
  ["TopMetal2", 2311.680, 710.000],
  ["TopMetal2", 2711.680, 710.000],
  ["TopMetal2", 3111.680, 710.000],
  ["TopMetal2", 111.680, 910.000],
  ["TopMetal2", 511.680, 910.000],
  ["TopMetal2", 911.680, 910.000],
  ["TopMetal2", 1311.680, 910.000],
  ["TopMetal2", 1711.680, 910.000],
  ["TopMetal2", 2111.680, 910.000],
  ["TopMetal2", 2511.680, 910.000],
  ["TopMetal2", 2911.680, 910.000],
  ["TopMetal2", 3311.680, 910.000],
  ["TopMetal2", 311.680, 1110.000],
  ["TopMetal2", 711.680, 1110.000],
  ["TopMetal2", 1111.680, 1110.000],
  ["TopMetal2", 1511.680, 1110.000],
  ["TopMetal2", 1911.680, 1110.000],
  ["TopMetal2", 2311.680, 1110.000],
  ["TopMetal2", 2711.680, 1110.000],
  ["TopMetal2", 3111.680, 1110.000],
  ["TopMetal2", 111.680, 1310.000],
  ["TopMetal2", 511.680, 1310.000],
  ["TopMetal2", 911.680, 1310.000],
  ["TopMetal2", 1311.680, 1310.000],
  ["TopMetal2", 1711.680, 1310.000],
  ["TopMetal2", 2111.680, 1310.000],
  ["TopMetal2", 2511.680, 1310.000],
  ["TopMetal2", 2911.680, 1310.000],
  ["TopMetal2", 3311.680, 1310.000],
  ["TopMetal2", 311.680, 1510.000],
  ["TopMetal2", 711.680, 1510.000],
  ["TopMetal2", 1111.680, 1510.000],
  ["TopMetal2", 1511.680, 1510.000],
  ["TopMetal2", 1911.680, 1510.000],
  ["TopMetal2", 2311.680, 1510.000],
  ["TopMetal2", 2711.680, 1510.000],
  ["TopMetal2", 3111.680, 1510.000],
  ["TopMetal2", 111.680, 1710.000],
  ["TopMetal2", 511.680, 1710.000],
  ["TopMetal2", 911.680, 1710.000],
  ["TopMetal2", 1311.680, 1710.000],
  ["TopMetal2", 1711.680, 1710.000],
  ["TopMetal2", 2111.680, 1710.000],
  ["TopMetal2", 2511.680, 1710.000],
  ["TopMetal2", 2911.680, 1710.000],
  ["TopMetal2", 3311.680, 1710.000],
  ["TopMetal2", 311.680, 1910.000],
  ["TopMetal2", 711.680, 1910.000],
  ["TopMetal2", 1111.680, 1910.000],
  ["TopMetal2", 1511.680, 1910.000],
  ["TopMetal2", 1911.680, 1910.000],
  ["TopMetal2", 2311.680, 1910.000],
  ["TopMetal2", 2711.680, 1910.000],
  ["TopMetal2", 3111.680, 1910.000],
  ["TopMetal2", 111.680, 2110.000],
  ["TopMetal2", 511.680, 2110.000],
  ["TopMetal2", 911.680, 2110.000],
  ["TopMetal2", 1311.680, 2110.000],
  ["TopMetal2", 1711.680, 2110.000],
  ["TopMetal2", 2111.680, 2110.000],
  ["TopMetal2", 2511.680, 2110.000],
  ["TopMetal2", 2911.680, 2110.000],
  ["TopMetal2", 3311.680, 2110.000],
  ["TopMetal2", 311.680, 2310.000],
  ["TopMetal2", 711.680, 2310.000],
  ["TopMetal2", 1111.680, 2310.000],
  ["TopMetal2", 1511.680, 2310.000],
  ["TopMetal2", 1911.680, 2310.000],
  ["TopMetal2", 2311.680, 2310.000],
  ["TopMetal2", 2711.680, 2310.000],
  ["TopMetal2", 3111.680, 2310.000],
]
sources.VSS = [
  ["TopMetal2", 311.680, 130.000],
  ["TopMetal2", 711.680, 130.000],
  ["TopMetal2", 1111.680, 130.000],
  ["TopMetal2", 1511.680, 130.000],
  ["TopMetal2", 1911.680, 130.000],
  ["TopMetal2", 2311.680, 130.000],
  ["TopMetal2", 2711.680, 130.000],
  ["TopMetal2", 3111.680, 130.000],
  ["TopMetal2", 111.680, 330.000],
  ["TopMetal2", 511.680, 330.000],
  ["TopMetal2", 911.680, 330.000],
  ["TopMetal2", 1311.680, 330.000],
  ["TopMetal2", 1711.680, 330.000],
  ["TopMetal2", 2111.680, 330.000],
  ["TopMetal2", 2511.680, 330.000],
  ["TopMetal2", 2911.680, 330.000],
  ["TopMetal2", 3311.680, 330.000],
  ["TopMetal2", 311.680, 530.000],
  ["TopMetal2", 711.680, 530.000],
  ["TopMetal2", 1111.680, 530.000],
  ["TopMetal2", 1511.680, 530.000],
  ["TopMetal2", 1911.680, 530.000],
  ["TopMetal2", 2311.680, 530.000],
  ["TopMetal2", 2711.680, 530.000],
  ["TopMetal2", 3111.680, 530.000],
  ["TopMetal2", 111.680, 730.000],
  ["TopMetal2", 511.680, 730.000],
  ["TopMetal2", 911.680, 730.000],
  ["TopMetal2", 1311.680, 730.000],
  ["TopMetal2", 1711.680, 730.000],
  ["TopMetal2", 2111.680, 730.000],
  ["TopMetal2", 2511.680, 730.000],
  ["TopMetal2", 2911.680, 730.000],
  ["TopMetal2", 3311.680, 730.000],
  ["TopMetal2", 311.680, 930.000],
  ["TopMetal2", 711.680, 930.000],
  ["TopMetal2", 1111.680, 930.000],
  ["TopMetal2", 1511.680, 930.000],
  ["TopMetal2", 1911.680, 930.000],
  ["TopMetal2", 2311.680, 930.000],
  ["TopMetal2", 2711.680, 930.000],
  ["TopMetal2", 3111.680, 930.000],
  ["TopMetal2", 111.680, 1130.000],
  ["TopMetal2", 511.680, 1130.000],
  ["TopMetal2", 911.680, 1130.000],
  ["TopMetal2", 1311.680, 1130.000],
  ["TopMetal2", 1711.680, 1130.000],
  ["TopMetal2", 2111.680, 1130.000],
  ["TopMetal2", 2511.680, 1130.000],
  ["TopMetal2", 2911.680, 1130.000],
  ["TopMetal2", 3311.680, 1130.000],
  ["TopMetal2", 311.680, 1330.000],
  ["TopMetal2", 711.680, 1330.000],
  ["TopMetal2", 1111.680, 1330.000],
  ["TopMetal2", 1511.680, 1330.000],
  ["TopMetal2", 1911.680, 1330.000],
  ["TopMetal2", 2311.680, 1330.000],
  ["TopMetal2", 2711.680, 1330.000],
  ["TopMetal2", 3111.680, 1330.000],
  ["TopMetal2", 111.680, 1530.000],
  ["TopMetal2", 511.680, 1530.000],
  ["TopMetal2", 911.680, 1530.000],
  ["TopMetal2", 1311.680, 1530.000],
  ["TopMetal2", 1711.680, 1530.000],
  ["TopMetal2", 2111.680, 1530.000],
  ["TopMetal2", 2511.680, 1530.000],
  ["TopMetal2", 2911.680, 1530.000],
  ["TopMetal2", 3311.680, 1530.000],
  ["TopMetal2", 311.680, 1730.000],
  ["TopMetal2", 711.680, 1730.000],
  ["TopMetal2", 1111.680, 1730.000],
  ["TopMetal2", 1511.680, 1730.000],
  ["TopMetal2", 1911.680, 1730.000],
  ["TopMetal2", 2311.680, 1730.000],
  ["TopMetal2", 2711.680, 1730.000],
  ["TopMetal2", 3111.680, 1730.000],
  ["TopMetal2", 111.680, 1930.000],
  ["TopMetal2", 511.680, 1930.000],
  ["TopMetal2", 911.680, 1930.000],
  ["TopMetal2", 1311.680, 1930.000],
  ["TopMetal2", 1711.680, 1930.000],
  ["TopMetal2", 2111.680, 1930.000],
  ["TopMetal2", 2511.680, 1930.000],
  ["TopMetal2", 2911.680, 1930.000],
  ["TopMetal2", 3311.680, 1930.000],
  ["TopMetal2", 311.680, 2130.000],
  ["TopMetal2", 711.680, 2130.000],
  ["TopMetal2", 1111.680, 2130.000],
  ["TopMetal2", 1511.680, 2130.000],
  ["TopMetal2", 1911.680, 2130.000],
  ["TopMetal2", 2311.680, 2130.000],
  ["TopMetal2", 2711.680, 2130.000],
  ["TopMetal2", 3111.680, 2130.000],
  ["TopMetal2", 111.680, 2330.000],
  ["TopMetal2", 511.680, 2330.000],
  ["TopMetal2", 911.680, 2330.000],
  ["TopMetal2", 1311.680, 2330.000],
  ["TopMetal2", 1711.680, 2330.000],
  ["TopMetal2", 2111.680, 2330.000],
  ["TopMetal2", 2511.680, 2330.000],
  ["TopMetal2", 2911.680, 2330.000],
  ["TopMetal2", 3311.680, 2330.000],
]
