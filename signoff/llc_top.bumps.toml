# Supply bumps of llc_top as feed points on the M9 straps.
# Written by flow/llc_top/bumps.tcl (make top-bumps) from the top's power grid; do not edit.

[power]
sources.VDD = [
  ["M9", 25.632, 25.000],
  ["M9", 75.632, 25.000],
  ["M9", 125.632, 25.000],
  ["M9", 175.632, 25.000],
  ["M9", 225.632, 25.000],
  ["M9", 275.632, 25.000],
  ["M9", 325.632, 25.000],
  ["M9", 375.632, 25.000],
  ["M9", 425.632, 25.000],
  ["M9", 475.632, 25.000],
  ["M9", 525.632, 25.000],
  ["M9", 575.632, 25.000],
  ["M9", 625.632, 25.000],
  ["M9", 675.632, 25.000],
  ["M9", 725.632, 25.000],
  ["M9", 775.632, 25.000],
  ["M9", 825.632, 25.000],
  ["M9", 875.632, 25.000],
  ["M9", 925.632, 25.000],
  ["M9", 25.632, 75.000],
  ["M9", 75.632, 75.000],
  ["M9", 125.632, 75.000],
  ["M9", 175.632, 75.000],
  ["M9", 225.632, 75.000],
  ["M9", 275.632, 75.000],
  ["M9", 325.632, 75.000],
  ["M9", 375.632, 75.000],
  ["M9", 425.632, 75.000],
  ["M9", 475.632, 75.000],
  ["M9", 525.632, 75.000],
  ["M9", 575.632, 75.000],
  ["M9", 625.632, 75.000],
  ["M9", 675.632, 75.000],
  ["M9", 725.632, 75.000],
  ["M9", 775.632, 75.000],
  ["M9", 825.632, 75.000],
  ["M9", 875.632, 75.000],
  ["M9", 925.632, 75.000],
  ["M9", 25.632, 125.000],
  ["M9", 75.632, 125.000],
  ["M9", 125.632, 125.000],
  ["M9", 175.632, 125.000],
  ["M9", 225.632, 125.000],
  ["M9", 275.632, 125.000],
  ["M9", 325.632, 125.000],
  ["M9", 375.632, 125.000],
  ["M9", 425.632, 125.000],
  ["M9", 475.632, 125.000],
  ["M9", 525.632, 125.000],
  ["M9", 575.632, 125.000],
  ["M9", 625.632, 125.000],
  ["M9", 675.632, 125.000],
  ["M9", 725.632, 125.000],
  ["M9", 775.632, 125.000],
  ["M9", 825.632, 125.000],
  ["M9", 875.632, 125.000],
  ["M9", 925.632, 125.000],
  ["M9", 25.632, 175.000],
  ["M9", 75.632, 175.000],
  ["M9", 125.632, 175.000],
  ["M9", 175.632, 175.000],
  ["M9", 225.632, 175.000],
  ["M9", 275.632, 175.000],
  ["M9", 325.632, 175.000],
  ["M9", 375.632, 175.000],
  ["M9", 425.632, 175.000],
  ["M9", 475.632, 175.000],
  ["M9", 525.632, 175.000],
  ["M9", 575.632, 175.000],
  ["M9", 625.632, 175.000],
  ["M9", 675.632, 175.000],
  ["M9", 725.632, 175.000],
  ["M9", 775.632, 175.000],
  ["M9", 825.632, 175.000],
  ["M9", 875.632, 175.000],
  ["M9", 925.632, 175.000],
  ["M9", 25.632, 225.000],
  ["M9", 75.632, 225.000],
  ["M9", 125.632, 225.000],
  ["M9", 175.632, 225.000],
  ["M9", 225.632, 225.000],
  ["M9", 275.632, 225.000],
  ["M9", 325.632, 225.000],
  ["M9", 375.632, 225.000],
  ["M9", 425.632, 225.000],
  ["M9", 475.632, 225.000],
  ["M9", 525.632, 225.000],
  ["M9", 575.632, 225.000],
  ["M9", 625.632, 225.000],
  ["M9", 675.632, 225.000],
  ["M9", 725.632, 225.000],
  ["M9", 775.632, 225.000],
  ["M9", 825.632, 225.000],
  ["M9", 875.632, 225.000],
  ["M9", 925.632, 225.000],
  ["M9", 25.632, 275.000],
  ["M9", 75.632, 275.000],
  ["M9", 125.632, 275.000],
  ["M9", 175.632, 275.000],
  ["M9", 225.632, 275.000],
  ["M9", 275.632, 275.000],
  ["M9", 325.632, 275.000],
  ["M9", 375.632, 275.000],
  ["M9", 425.632, 275.000],
  ["M9", 475.632, 275.000],
  ["M9", 525.632, 275.000],
  ["M9", 575.632, 275.000],
  ["M9", 625.632, 275.000],
  ["M9", 675.632, 275.000],
  ["M9", 725.632, 275.000],
  ["M9", 775.632, 275.000],
  ["M9", 825.632, 275.000],
  ["M9", 875.632, 275.000],
  ["M9", 925.632, 275.000],
]
sources.VSS = [
  ["M9", 42.432, 50.000],
  ["M9", 52.432, 50.000],
  ["M9", 102.432, 50.000],
  ["M9", 92.432, 50.000],
  ["M9", 142.432, 50.000],
  ["M9", 152.432, 50.000],
  ["M9", 192.432, 50.000],
  ["M9", 202.432, 50.000],
  ["M9", 242.432, 50.000],
  ["M9", 252.432, 50.000],
  ["M9", 292.432, 50.000],
  ["M9", 302.432, 50.000],
  ["M9", 342.432, 50.000],
  ["M9", 352.432, 50.000],
  ["M9", 392.432, 50.000],
  ["M9", 402.432, 50.000],
  ["M9", 442.432, 50.000],
  ["M9", 452.432, 50.000],
  ["M9", 492.432, 50.000],
  ["M9", 502.432, 50.000],
  ["M9", 542.432, 50.000],
  ["M9", 552.432, 50.000],
  ["M9", 592.432, 50.000],
  ["M9", 602.432, 50.000],
  ["M9", 642.432, 50.000],
  ["M9", 652.432, 50.000],
  ["M9", 692.432, 50.000],
  ["M9", 702.432, 50.000],
  ["M9", 742.432, 50.000],
  ["M9", 752.432, 50.000],
  ["M9", 792.432, 50.000],
  ["M9", 802.432, 50.000],
  ["M9", 842.432, 50.000],
  ["M9", 852.432, 50.000],
  ["M9", 892.432, 50.000],
  ["M9", 902.432, 50.000],
  ["M9", 42.432, 100.000],
  ["M9", 52.432, 100.000],
  ["M9", 102.432, 100.000],
  ["M9", 92.432, 100.000],
  ["M9", 142.432, 100.000],
  ["M9", 152.432, 100.000],
  ["M9", 192.432, 100.000],
  ["M9", 202.432, 100.000],
  ["M9", 242.432, 100.000],
  ["M9", 252.432, 100.000],
  ["M9", 292.432, 100.000],
  ["M9", 302.432, 100.000],
  ["M9", 342.432, 100.000],
  ["M9", 352.432, 100.000],
  ["M9", 392.432, 100.000],
  ["M9", 402.432, 100.000],
  ["M9", 442.432, 100.000],
  ["M9", 452.432, 100.000],
  ["M9", 492.432, 100.000],
  ["M9", 502.432, 100.000],
  ["M9", 542.432, 100.000],
  ["M9", 552.432, 100.000],
  ["M9", 592.432, 100.000],
  ["M9", 602.432, 100.000],
  ["M9", 642.432, 100.000],
  ["M9", 652.432, 100.000],
  ["M9", 692.432, 100.000],
  ["M9", 702.432, 100.000],
  ["M9", 742.432, 100.000],
  ["M9", 752.432, 100.000],
  ["M9", 792.432, 100.000],
  ["M9", 802.432, 100.000],
  ["M9", 842.432, 100.000],
  ["M9", 852.432, 100.000],
  ["M9", 892.432, 100.000],
  ["M9", 902.432, 100.000],
  ["M9", 42.432, 150.000],
  ["M9", 52.432, 150.000],
  ["M9", 102.432, 150.000],
  ["M9", 92.432, 150.000],
  ["M9", 142.432, 150.000],
  ["M9", 152.432, 150.000],
  ["M9", 192.432, 150.000],
  ["M9", 202.432, 150.000],
  ["M9", 242.432, 150.000],
  ["M9", 252.432, 150.000],
  ["M9", 292.432, 150.000],
  ["M9", 302.432, 150.000],
  ["M9", 342.432, 150.000],
  ["M9", 352.432, 150.000],
  ["M9", 392.432, 150.000],
  ["M9", 402.432, 150.000],
  ["M9", 442.432, 150.000],
  ["M9", 452.432, 150.000],
  ["M9", 492.432, 150.000],
  ["M9", 502.432, 150.000],
  ["M9", 542.432, 150.000],
  ["M9", 552.432, 150.000],
  ["M9", 592.432, 150.000],
  ["M9", 602.432, 150.000],
  ["M9", 642.432, 150.000],
  ["M9", 652.432, 150.000],
  ["M9", 692.432, 150.000],
  ["M9", 702.432, 150.000],
  ["M9", 742.432, 150.000],
  ["M9", 752.432, 150.000],
  ["M9", 792.432, 150.000],
  ["M9", 802.432, 150.000],
  ["M9", 842.432, 150.000],
  ["M9", 852.432, 150.000],
  ["M9", 892.432, 150.000],
  ["M9", 902.432, 150.000],
  ["M9", 42.432, 200.000],
  ["M9", 52.432, 200.000],
  ["M9", 102.432, 200.000],
  ["M9", 92.432, 200.000],
  ["M9", 142.432, 200.000],
  ["M9", 152.432, 200.000],
  ["M9", 192.432, 200.000],
  ["M9", 202.432, 200.000],
  ["M9", 242.432, 200.000],
  ["M9", 252.432, 200.000],
  ["M9", 292.432, 200.000],
  ["M9", 302.432, 200.000],
  ["M9", 342.432, 200.000],
  ["M9", 352.432, 200.000],
  ["M9", 392.432, 200.000],
  ["M9", 402.432, 200.000],
  ["M9", 442.432, 200.000],
  ["M9", 452.432, 200.000],
  ["M9", 492.432, 200.000],
  ["M9", 502.432, 200.000],
  ["M9", 542.432, 200.000],
  ["M9", 552.432, 200.000],
  ["M9", 592.432, 200.000],
  ["M9", 602.432, 200.000],
  ["M9", 642.432, 200.000],
  ["M9", 652.432, 200.000],
  ["M9", 692.432, 200.000],
  ["M9", 702.432, 200.000],
  ["M9", 742.432, 200.000],
  ["M9", 752.432, 200.000],
  ["M9", 792.432, 200.000],
  ["M9", 802.432, 200.000],
  ["M9", 842.432, 200.000],
  ["M9", 852.432, 200.000],
  ["M9", 892.432, 200.000],
  ["M9", 902.432, 200.000],
  ["M9", 42.432, 250.000],
  ["M9", 52.432, 250.000],
  ["M9", 102.432, 250.000],
  ["M9", 92.432, 250.000],
  ["M9", 142.432, 250.000],
  ["M9", 152.432, 250.000],
  ["M9", 192.432, 250.000],
  ["M9", 202.432, 250.000],
  ["M9", 242.432, 250.000],
  ["M9", 252.432, 250.000],
  ["M9", 292.432, 250.000],
  ["M9", 302.432, 250.000],
  ["M9", 342.432, 250.000],
  ["M9", 352.432, 250.000],
  ["M9", 392.432, 250.000],
  ["M9", 402.432, 250.000],
  ["M9", 442.432, 250.000],
  ["M9", 452.432, 250.000],
  ["M9", 492.432, 250.000],
  ["M9", 502.432, 250.000],
  ["M9", 542.432, 250.000],
  ["M9", 552.432, 250.000],
  ["M9", 592.432, 250.000],
  ["M9", 602.432, 250.000],
  ["M9", 642.432, 250.000],
  ["M9", 652.432, 250.000],
  ["M9", 692.432, 250.000],
  ["M9", 702.432, 250.000],
  ["M9", 742.432, 250.000],
  ["M9", 752.432, 250.000],
  ["M9", 792.432, 250.000],
  ["M9", 802.432, 250.000],
  ["M9", 842.432, 250.000],
  ["M9", 852.432, 250.000],
  ["M9", 892.432, 250.000],
  ["M9", 902.432, 250.000],
]
