# aclk comes from the source of clk_core at half its rate and in phase, so their crossings are timed as ordinary paths
related_clocks = [["clk_core", "aclk"]]

[power]
workload = "test=workload"
sources.VDD = [
  ["M7", 3.024, 5.4], ["M7", 3.024, 27.0], ["M7", 3.024, 48.6], ["M7", 3.024, 70.2], ["M7", 3.024, 91.8], ["M7", 3.024, 113.4],
  ["M7", 3.024, 135.0], ["M7", 3.024, 156.6], ["M7", 3.024, 178.2], ["M7", 3.024, 199.8], ["M7", 3.024, 221.4], ["M7", 3.024, 243.0],
  ["M7", 3.024, 264.6], ["M7", 13.824, 5.4], ["M7", 13.824, 27.0], ["M7", 13.824, 48.6], ["M7", 13.824, 70.2], ["M7", 13.824, 91.8],
  ["M7", 13.824, 113.4], ["M7", 13.824, 135.0], ["M7", 13.824, 156.6], ["M7", 13.824, 178.2], ["M7", 13.824, 199.8], ["M7", 13.824, 221.4],
  ["M7", 13.824, 243.0], ["M7", 13.824, 264.6], ["M7", 24.624, 5.4], ["M7", 24.624, 27.0], ["M7", 24.624, 48.6], ["M7", 24.624, 70.2],
  ["M7", 24.624, 91.8], ["M7", 24.624, 113.4], ["M7", 24.624, 135.0], ["M7", 24.624, 156.6], ["M7", 24.624, 178.2], ["M7", 24.624, 199.8],
  ["M7", 24.624, 221.4], ["M7", 24.624, 243.0], ["M7", 24.624, 264.6], ["M7", 35.424, 5.4], ["M7", 35.424, 27.0], ["M7", 35.424, 48.6],
  ["M7", 35.424, 70.2], ["M7", 35.424, 91.8], ["M7", 35.424, 113.4], ["M7", 35.424, 135.0], ["M7", 35.424, 156.6], ["M7", 35.424, 178.2],
  ["M7", 35.424, 199.8], ["M7", 35.424, 221.4], ["M7", 35.424, 243.0], ["M7", 35.424, 264.6], ["M7", 46.224, 5.4], ["M7", 46.224, 27.0],
  ["M7", 46.224, 48.6], ["M7", 46.224, 70.2], ["M7", 46.224, 91.8], ["M7", 46.224, 113.4], ["M7", 46.224, 135.0], ["M7", 46.224, 156.6],
  ["M7", 46.224, 178.2], ["M7", 46.224, 199.8], ["M7", 46.224, 221.4], ["M7", 46.224, 243.0], ["M7", 46.224, 264.6], ["M7", 57.024, 5.4],
  ["M7", 57.024, 27.0], ["M7", 57.024, 48.6], ["M7", 57.024, 70.2], ["M7", 57.024, 91.8], ["M7", 57.024, 113.4], ["M7", 57.024, 135.0],
  ["M7", 57.024, 156.6], ["M7", 57.024, 178.2], ["M7", 57.024, 199.8], ["M7", 57.024, 221.4], ["M7", 57.024, 243.0], ["M7", 57.024, 264.6],
  ["M7", 67.824, 5.4], ["M7", 67.824, 27.0], ["M7", 67.824, 48.6], ["M7", 67.824, 70.2], ["M7", 67.824, 91.8], ["M7", 67.824, 113.4],
  ["M7", 67.824, 135.0], ["M7", 67.824, 156.6], ["M7", 67.824, 178.2], ["M7", 67.824, 199.8], ["M7", 67.824, 221.4], ["M7", 67.824, 243.0],
  ["M7", 67.824, 264.6], ["M7", 78.624, 5.4], ["M7", 78.624, 27.0], ["M7", 78.624, 48.6], ["M7", 78.624, 70.2], ["M7", 78.624, 91.8],
  ["M7", 78.624, 113.4], ["M7", 78.624, 135.0], ["M7", 78.624, 156.6], ["M7", 78.624, 178.2], ["M7", 78.624, 199.8], ["M7", 78.624, 221.4],
  ["M7", 78.624, 243.0], ["M7", 78.624, 264.6], ["M7", 89.424, 5.4], ["M7", 89.424, 27.0], ["M7", 89.424, 48.6], ["M7", 89.424, 70.2],
  ["M7", 89.424, 91.8], ["M7", 89.424, 113.4], ["M7", 89.424, 135.0], ["M7", 89.424, 156.6], ["M7", 89.424, 178.2], ["M7", 89.424, 199.8],
  ["M7", 89.424, 221.4], ["M7", 89.424, 243.0], ["M7", 89.424, 264.6], ["M7", 100.224, 5.4], ["M7", 100.224, 27.0], ["M7", 100.224, 48.6],
  ["M7", 100.224, 70.2], ["M7", 100.224, 91.8], ["M7", 100.224, 113.4], ["M7", 100.224, 135.0], ["M7", 100.224, 156.6], ["M7", 100.224, 178.2],
  ["M7", 100.224, 199.8], ["M7", 100.224, 221.4], ["M7", 100.224, 243.0], ["M7", 100.224, 264.6], ["M7", 111.024, 5.4], ["M7", 111.024, 27.0],
  ["M7", 111.024, 48.6], ["M7", 111.024, 70.2], ["M7", 111.024, 91.8], ["M7", 111.024, 113.4], ["M7", 111.024, 135.0], ["M7", 111.024, 156.6],
  ["M7", 111.024, 178.2], ["M7", 111.024, 199.8], ["M7", 111.024, 221.4], ["M7", 111.024, 243.0], ["M7", 111.024, 264.6], ["M7", 121.824, 5.4],
  ["M7", 121.824, 27.0], ["M7", 121.824, 48.6], ["M7", 121.824, 70.2], ["M7", 121.824, 91.8], ["M7", 121.824, 113.4], ["M7", 121.824, 135.0],
  ["M7", 121.824, 156.6], ["M7", 121.824, 178.2], ["M7", 121.824, 199.8], ["M7", 121.824, 221.4], ["M7", 121.824, 243.0], ["M7", 121.824, 264.6],
  ["M7", 132.624, 5.4], ["M7", 132.624, 27.0], ["M7", 132.624, 48.6], ["M7", 132.624, 70.2], ["M7", 132.624, 91.8], ["M7", 132.624, 113.4],
  ["M7", 132.624, 135.0], ["M7", 132.624, 156.6], ["M7", 132.624, 178.2], ["M7", 132.624, 199.8], ["M7", 132.624, 221.4], ["M7", 132.624, 243.0],
  ["M7", 132.624, 264.6], ["M7", 143.424, 5.4], ["M7", 143.424, 27.0], ["M7", 143.424, 48.6], ["M7", 143.424, 70.2], ["M7", 143.424, 91.8],
  ["M7", 143.424, 113.4], ["M7", 143.424, 135.0], ["M7", 143.424, 156.6], ["M7", 143.424, 178.2], ["M7", 143.424, 199.8], ["M7", 143.424, 221.4],
  ["M7", 143.424, 243.0], ["M7", 143.424, 264.6], ["M7", 154.224, 5.4], ["M7", 154.224, 27.0], ["M7", 154.224, 48.6], ["M7", 154.224, 70.2],
  ["M7", 154.224, 91.8], ["M7", 154.224, 113.4], ["M7", 154.224, 135.0], ["M7", 154.224, 156.6], ["M7", 154.224, 178.2], ["M7", 154.224, 199.8],
  ["M7", 154.224, 221.4], ["M7", 154.224, 243.0], ["M7", 154.224, 264.6], ["M7", 165.024, 5.4], ["M7", 165.024, 27.0], ["M7", 165.024, 48.6],
  ["M7", 165.024, 70.2], ["M7", 165.024, 91.8], ["M7", 165.024, 113.4], ["M7", 165.024, 135.0], ["M7", 165.024, 156.6], ["M7", 165.024, 178.2],
  ["M7", 165.024, 199.8], ["M7", 165.024, 221.4], ["M7", 165.024, 243.0], ["M7", 165.024, 264.6], ["M7", 175.824, 5.4], ["M7", 175.824, 27.0],
  ["M7", 175.824, 48.6], ["M7", 175.824, 70.2], ["M7", 175.824, 91.8], ["M7", 175.824, 113.4], ["M7", 175.824, 135.0], ["M7", 175.824, 156.6],
  ["M7", 175.824, 178.2], ["M7", 175.824, 199.8], ["M7", 175.824, 221.4], ["M7", 175.824, 243.0], ["M7", 175.824, 264.6], ["M7", 186.624, 5.4],
  ["M7", 186.624, 27.0], ["M7", 186.624, 48.6], ["M7", 186.624, 70.2], ["M7", 186.624, 91.8], ["M7", 186.624, 113.4], ["M7", 186.624, 135.0],
  ["M7", 186.624, 156.6], ["M7", 186.624, 178.2], ["M7", 186.624, 199.8], ["M7", 186.624, 221.4], ["M7", 186.624, 243.0], ["M7", 186.624, 264.6],
  ["M7", 197.424, 5.4], ["M7", 197.424, 27.0], ["M7", 197.424, 48.6], ["M7", 197.424, 70.2], ["M7", 197.424, 91.8], ["M7", 197.424, 113.4],
  ["M7", 197.424, 135.0], ["M7", 197.424, 156.6], ["M7", 197.424, 178.2], ["M7", 197.424, 199.8], ["M7", 197.424, 221.4], ["M7", 197.424, 243.0],
  ["M7", 197.424, 264.6], ["M7", 208.224, 5.4], ["M7", 208.224, 27.0], ["M7", 208.224, 48.6], ["M7", 208.224, 70.2], ["M7", 208.224, 91.8],
  ["M7", 208.224, 113.4], ["M7", 208.224, 135.0], ["M7", 208.224, 156.6], ["M7", 208.224, 178.2], ["M7", 208.224, 199.8], ["M7", 208.224, 221.4],
  ["M7", 208.224, 243.0], ["M7", 208.224, 264.6], ["M7", 219.024, 5.4], ["M7", 219.024, 27.0], ["M7", 219.024, 48.6], ["M7", 219.024, 70.2],
  ["M7", 219.024, 91.8], ["M7", 219.024, 113.4], ["M7", 219.024, 135.0], ["M7", 219.024, 156.6], ["M7", 219.024, 178.2], ["M7", 219.024, 199.8],
  ["M7", 219.024, 221.4], ["M7", 219.024, 243.0], ["M7", 219.024, 264.6], ["M7", 229.824, 5.4], ["M7", 229.824, 27.0], ["M7", 229.824, 48.6],
  ["M7", 229.824, 70.2], ["M7", 229.824, 91.8], ["M7", 229.824, 113.4], ["M7", 229.824, 135.0], ["M7", 229.824, 156.6], ["M7", 229.824, 178.2],
  ["M7", 229.824, 199.8], ["M7", 229.824, 221.4], ["M7", 229.824, 243.0], ["M7", 229.824, 264.6], ["M7", 240.624, 5.4], ["M7", 240.624, 27.0],
  ["M7", 240.624, 48.6], ["M7", 240.624, 70.2], ["M7", 240.624, 91.8], ["M7", 240.624, 113.4], ["M7", 240.624, 135.0], ["M7", 240.624, 156.6],
  ["M7", 240.624, 178.2], ["M7", 240.624, 199.8], ["M7", 240.624, 221.4], ["M7", 240.624, 243.0], ["M7", 240.624, 264.6], ["M7", 251.424, 5.4],
  ["M7", 251.424, 27.0], ["M7", 251.424, 48.6], ["M7", 251.424, 70.2], ["M7", 251.424, 91.8], ["M7", 251.424, 113.4], ["M7", 251.424, 135.0],
  ["M7", 251.424, 156.6], ["M7", 251.424, 178.2], ["M7", 251.424, 199.8], ["M7", 251.424, 221.4], ["M7", 251.424, 243.0], ["M7", 251.424, 264.6],
  ["M7", 262.224, 5.4], ["M7", 262.224, 27.0], ["M7", 262.224, 48.6], ["M7", 262.224, 70.2], ["M7", 262.224, 91.8], ["M7", 262.224, 113.4],
  ["M7", 262.224, 135.0], ["M7", 262.224, 156.6], ["M7", 262.224, 178.2], ["M7", 262.224, 199.8], ["M7", 262.224, 221.4], ["M7", 262.224, 243.0],
  ["M7", 262.224, 264.6], ["M7", 273.024, 5.4], ["M7", 273.024, 27.0], ["M7", 273.024, 48.6], ["M7", 273.024, 70.2], ["M7", 273.024, 91.8],
  ["M7", 273.024, 113.4], ["M7", 273.024, 135.0], ["M7", 273.024, 156.6], ["M7", 273.024, 178.2], ["M7", 273.024, 199.8], ["M7", 273.024, 221.4],
  ["M7", 273.024, 243.0], ["M7", 273.024, 264.6], ["M7", 283.824, 5.4], ["M7", 283.824, 27.0], ["M7", 283.824, 48.6], ["M7", 283.824, 70.2],
  ["M7", 283.824, 91.8], ["M7", 283.824, 113.4], ["M7", 283.824, 135.0], ["M7", 283.824, 156.6], ["M7", 283.824, 178.2], ["M7", 283.824, 199.8],
  ["M7", 283.824, 221.4], ["M7", 283.824, 243.0], ["M7", 283.824, 264.6], ["M7", 294.624, 5.4], ["M7", 294.624, 27.0], ["M7", 294.624, 48.6],
  ["M7", 294.624, 70.2], ["M7", 294.624, 91.8], ["M7", 294.624, 113.4], ["M7", 294.624, 135.0], ["M7", 294.624, 156.6], ["M7", 294.624, 178.2],
  ["M7", 294.624, 199.8], ["M7", 294.624, 221.4], ["M7", 294.624, 243.0], ["M7", 294.624, 264.6], ["M7", 305.424, 5.4], ["M7", 305.424, 27.0],
  ["M7", 305.424, 48.6], ["M7", 305.424, 70.2], ["M7", 305.424, 91.8], ["M7", 305.424, 113.4], ["M7", 305.424, 135.0], ["M7", 305.424, 156.6],
  ["M7", 305.424, 178.2], ["M7", 305.424, 199.8], ["M7", 305.424, 221.4], ["M7", 305.424, 243.0], ["M7", 305.424, 264.6], ["M7", 316.224, 5.4],
  ["M7", 316.224, 27.0], ["M7", 316.224, 48.6], ["M7", 316.224, 70.2], ["M7", 316.224, 91.8], ["M7", 316.224, 113.4], ["M7", 316.224, 135.0],
  ["M7", 316.224, 156.6], ["M7", 316.224, 178.2], ["M7", 316.224, 199.8], ["M7", 316.224, 221.4], ["M7", 316.224, 243.0], ["M7", 316.224, 264.6],
  ["M7", 327.024, 5.4], ["M7", 327.024, 27.0], ["M7", 327.024, 48.6], ["M7", 327.024, 70.2], ["M7", 327.024, 91.8], ["M7", 327.024, 113.4],
  ["M7", 327.024, 135.0], ["M7", 327.024, 156.6], ["M7", 327.024, 178.2], ["M7", 327.024, 199.8], ["M7", 327.024, 221.4], ["M7", 327.024, 243.0],
  ["M7", 327.024, 264.6], ["M7", 337.824, 5.4], ["M7", 337.824, 27.0], ["M7", 337.824, 48.6], ["M7", 337.824, 70.2], ["M7", 337.824, 91.8],
  ["M7", 337.824, 113.4], ["M7", 337.824, 135.0], ["M7", 337.824, 156.6], ["M7", 337.824, 178.2], ["M7", 337.824, 199.8], ["M7", 337.824, 221.4],
  ["M7", 337.824, 243.0], ["M7", 337.824, 264.6], ["M7", 348.624, 5.4], ["M7", 348.624, 27.0], ["M7", 348.624, 48.6], ["M7", 348.624, 70.2],
  ["M7", 348.624, 91.8], ["M7", 348.624, 113.4], ["M7", 348.624, 135.0], ["M7", 348.624, 156.6], ["M7", 348.624, 178.2], ["M7", 348.624, 199.8],
  ["M7", 348.624, 221.4], ["M7", 348.624, 243.0], ["M7", 348.624, 264.6], ["M7", 359.424, 5.4], ["M7", 359.424, 27.0], ["M7", 359.424, 48.6],
  ["M7", 359.424, 70.2], ["M7", 359.424, 91.8], ["M7", 359.424, 113.4], ["M7", 359.424, 135.0], ["M7", 359.424, 156.6], ["M7", 359.424, 178.2],
  ["M7", 359.424, 199.8], ["M7", 359.424, 221.4], ["M7", 359.424, 243.0], ["M7", 359.424, 264.6], ["M7", 370.224, 5.4], ["M7", 370.224, 27.0],
  ["M7", 370.224, 48.6], ["M7", 370.224, 70.2], ["M7", 370.224, 91.8], ["M7", 370.224, 113.4], ["M7", 370.224, 135.0], ["M7", 370.224, 156.6],
  ["M7", 370.224, 178.2], ["M7", 370.224, 199.8], ["M7", 370.224, 221.4], ["M7", 370.224, 243.0], ["M7", 370.224, 264.6], ["M7", 381.024, 5.4],
  ["M7", 381.024, 27.0], ["M7", 381.024, 48.6], ["M7", 381.024, 70.2], ["M7", 381.024, 91.8], ["M7", 381.024, 113.4], ["M7", 381.024, 135.0],
  ["M7", 381.024, 156.6], ["M7", 381.024, 178.2], ["M7", 381.024, 199.8], ["M7", 381.024, 221.4], ["M7", 381.024, 243.0], ["M7", 381.024, 264.6],
  ["M7", 391.824, 5.4], ["M7", 391.824, 27.0], ["M7", 391.824, 48.6], ["M7", 391.824, 70.2], ["M7", 391.824, 91.8], ["M7", 391.824, 113.4],
  ["M7", 391.824, 135.0], ["M7", 391.824, 156.6], ["M7", 391.824, 178.2], ["M7", 391.824, 199.8], ["M7", 391.824, 221.4], ["M7", 391.824, 243.0],
  ["M7", 391.824, 264.6], ["M7", 402.624, 5.4], ["M7", 402.624, 27.0], ["M7", 402.624, 48.6], ["M7", 402.624, 70.2], ["M7", 402.624, 91.8],
  ["M7", 402.624, 113.4], ["M7", 402.624, 135.0], ["M7", 402.624, 156.6], ["M7", 402.624, 178.2], ["M7", 402.624, 199.8], ["M7", 402.624, 221.4],
  ["M7", 402.624, 243.0], ["M7", 402.624, 264.6], ["M7", 413.424, 5.4], ["M7", 413.424, 27.0], ["M7", 413.424, 48.6], ["M7", 413.424, 70.2],
  ["M7", 413.424, 91.8], ["M7", 413.424, 113.4], ["M7", 413.424, 135.0], ["M7", 413.424, 156.6], ["M7", 413.424, 178.2], ["M7", 413.424, 199.8],
  ["M7", 413.424, 221.4], ["M7", 413.424, 243.0], ["M7", 413.424, 264.6], ["M7", 424.224, 5.4], ["M7", 424.224, 27.0], ["M7", 424.224, 48.6],
  ["M7", 424.224, 70.2], ["M7", 424.224, 91.8], ["M7", 424.224, 113.4], ["M7", 424.224, 135.0], ["M7", 424.224, 156.6], ["M7", 424.224, 178.2],
  ["M7", 424.224, 199.8], ["M7", 424.224, 221.4], ["M7", 424.224, 243.0], ["M7", 424.224, 264.6], ["M7", 435.024, 5.4], ["M7", 435.024, 27.0],
  ["M7", 435.024, 48.6], ["M7", 435.024, 70.2], ["M7", 435.024, 91.8], ["M7", 435.024, 113.4], ["M7", 435.024, 135.0], ["M7", 435.024, 156.6],
  ["M7", 435.024, 178.2], ["M7", 435.024, 199.8], ["M7", 435.024, 221.4], ["M7", 435.024, 243.0], ["M7", 435.024, 264.6], ["M7", 445.824, 5.4],
  ["M7", 445.824, 27.0], ["M7", 445.824, 48.6], ["M7", 445.824, 70.2], ["M7", 445.824, 91.8], ["M7", 445.824, 113.4], ["M7", 445.824, 135.0],
  ["M7", 445.824, 156.6], ["M7", 445.824, 178.2], ["M7", 445.824, 199.8], ["M7", 445.824, 221.4], ["M7", 445.824, 243.0], ["M7", 445.824, 264.6],
]
sources.VSS = [
  ["M7", 2.000, 16.2], ["M7", 2.000, 37.8], ["M7", 2.000, 59.4], ["M7", 2.000, 81.0], ["M7", 2.000, 102.6], ["M7", 2.000, 124.2],
  ["M7", 2.000, 145.8], ["M7", 2.000, 167.4], ["M7", 2.000, 189.0], ["M7", 2.000, 210.6], ["M7", 2.000, 232.2], ["M7", 2.000, 253.8],
  ["M7", 2.000, 275.4], ["M7", 12.800, 16.2], ["M7", 12.800, 37.8], ["M7", 12.800, 59.4], ["M7", 12.800, 81.0], ["M7", 12.800, 102.6],
  ["M7", 12.800, 124.2], ["M7", 12.800, 145.8], ["M7", 12.800, 167.4], ["M7", 12.800, 189.0], ["M7", 12.800, 210.6], ["M7", 12.800, 232.2],
  ["M7", 12.800, 253.8], ["M7", 12.800, 275.4], ["M7", 23.600, 16.2], ["M7", 23.600, 37.8], ["M7", 23.600, 59.4], ["M7", 23.600, 81.0],
  ["M7", 23.600, 102.6], ["M7", 23.600, 124.2], ["M7", 23.600, 145.8], ["M7", 23.600, 167.4], ["M7", 23.600, 189.0], ["M7", 23.600, 210.6],
  ["M7", 23.600, 232.2], ["M7", 23.600, 253.8], ["M7", 23.600, 275.4], ["M7", 34.400, 16.2], ["M7", 34.400, 37.8], ["M7", 34.400, 59.4],
  ["M7", 34.400, 81.0], ["M7", 34.400, 102.6], ["M7", 34.400, 124.2], ["M7", 34.400, 145.8], ["M7", 34.400, 167.4], ["M7", 34.400, 189.0],
  ["M7", 34.400, 210.6], ["M7", 34.400, 232.2], ["M7", 34.400, 253.8], ["M7", 34.400, 275.4], ["M7", 45.200, 16.2], ["M7", 45.200, 37.8],
  ["M7", 45.200, 59.4], ["M7", 45.200, 81.0], ["M7", 45.200, 102.6], ["M7", 45.200, 124.2], ["M7", 45.200, 145.8], ["M7", 45.200, 167.4],
  ["M7", 45.200, 189.0], ["M7", 45.200, 210.6], ["M7", 45.200, 232.2], ["M7", 45.200, 253.8], ["M7", 45.200, 275.4], ["M7", 56.000, 16.2],
  ["M7", 56.000, 37.8], ["M7", 56.000, 59.4], ["M7", 56.000, 81.0], ["M7", 56.000, 102.6], ["M7", 56.000, 124.2], ["M7", 56.000, 145.8],
  ["M7", 56.000, 167.4], ["M7", 56.000, 189.0], ["M7", 56.000, 210.6], ["M7", 56.000, 232.2], ["M7", 56.000, 253.8], ["M7", 56.000, 275.4],
  ["M7", 66.800, 16.2], ["M7", 66.800, 37.8], ["M7", 66.800, 59.4], ["M7", 66.800, 81.0], ["M7", 66.800, 102.6], ["M7", 66.800, 124.2],
  ["M7", 66.800, 145.8], ["M7", 66.800, 167.4], ["M7", 66.800, 189.0], ["M7", 66.800, 210.6], ["M7", 66.800, 232.2], ["M7", 66.800, 253.8],
  ["M7", 66.800, 275.4], ["M7", 77.600, 16.2], ["M7", 77.600, 37.8], ["M7", 77.600, 59.4], ["M7", 77.600, 81.0], ["M7", 77.600, 102.6],
  ["M7", 77.600, 124.2], ["M7", 77.600, 145.8], ["M7", 77.600, 167.4], ["M7", 77.600, 189.0], ["M7", 77.600, 210.6], ["M7", 77.600, 232.2],
  ["M7", 77.600, 253.8], ["M7", 77.600, 275.4], ["M7", 88.400, 16.2], ["M7", 88.400, 37.8], ["M7", 88.400, 59.4], ["M7", 88.400, 81.0],
  ["M7", 88.400, 102.6], ["M7", 88.400, 124.2], ["M7", 88.400, 145.8], ["M7", 88.400, 167.4], ["M7", 88.400, 189.0], ["M7", 88.400, 210.6],
  ["M7", 88.400, 232.2], ["M7", 88.400, 253.8], ["M7", 88.400, 275.4], ["M7", 99.200, 16.2], ["M7", 99.200, 37.8], ["M7", 99.200, 59.4],
  ["M7", 99.200, 81.0], ["M7", 99.200, 102.6], ["M7", 99.200, 124.2], ["M7", 99.200, 145.8], ["M7", 99.200, 167.4], ["M7", 99.200, 189.0],
  ["M7", 99.200, 210.6], ["M7", 99.200, 232.2], ["M7", 99.200, 253.8], ["M7", 99.200, 275.4], ["M7", 110.000, 16.2], ["M7", 110.000, 37.8],
  ["M7", 110.000, 59.4], ["M7", 110.000, 81.0], ["M7", 110.000, 102.6], ["M7", 110.000, 124.2], ["M7", 110.000, 145.8], ["M7", 110.000, 167.4],
  ["M7", 110.000, 189.0], ["M7", 110.000, 210.6], ["M7", 110.000, 232.2], ["M7", 110.000, 253.8], ["M7", 110.000, 275.4], ["M7", 120.800, 16.2],
  ["M7", 120.800, 37.8], ["M7", 120.800, 59.4], ["M7", 120.800, 81.0], ["M7", 120.800, 102.6], ["M7", 120.800, 124.2], ["M7", 120.800, 145.8],
  ["M7", 120.800, 167.4], ["M7", 120.800, 189.0], ["M7", 120.800, 210.6], ["M7", 120.800, 232.2], ["M7", 120.800, 253.8], ["M7", 120.800, 275.4],
  ["M7", 131.600, 16.2], ["M7", 131.600, 37.8], ["M7", 131.600, 59.4], ["M7", 131.600, 81.0], ["M7", 131.600, 102.6], ["M7", 131.600, 124.2],
  ["M7", 131.600, 145.8], ["M7", 131.600, 167.4], ["M7", 131.600, 189.0], ["M7", 131.600, 210.6], ["M7", 131.600, 232.2], ["M7", 131.600, 253.8],
  ["M7", 131.600, 275.4], ["M7", 142.400, 16.2], ["M7", 142.400, 37.8], ["M7", 142.400, 59.4], ["M7", 142.400, 81.0], ["M7", 142.400, 102.6],
  ["M7", 142.400, 124.2], ["M7", 142.400, 145.8], ["M7", 142.400, 167.4], ["M7", 142.400, 189.0], ["M7", 142.400, 210.6], ["M7", 142.400, 232.2],
  ["M7", 142.400, 253.8], ["M7", 142.400, 275.4], ["M7", 153.200, 16.2], ["M7", 153.200, 37.8], ["M7", 153.200, 59.4], ["M7", 153.200, 81.0],
  ["M7", 153.200, 102.6], ["M7", 153.200, 124.2], ["M7", 153.200, 145.8], ["M7", 153.200, 167.4], ["M7", 153.200, 189.0], ["M7", 153.200, 210.6],
  ["M7", 153.200, 232.2], ["M7", 153.200, 253.8], ["M7", 153.200, 275.4], ["M7", 164.000, 16.2], ["M7", 164.000, 37.8], ["M7", 164.000, 59.4],
  ["M7", 164.000, 81.0], ["M7", 164.000, 102.6], ["M7", 164.000, 124.2], ["M7", 164.000, 145.8], ["M7", 164.000, 167.4], ["M7", 164.000, 189.0],
  ["M7", 164.000, 210.6], ["M7", 164.000, 232.2], ["M7", 164.000, 253.8], ["M7", 164.000, 275.4], ["M7", 174.800, 16.2], ["M7", 174.800, 37.8],
  ["M7", 174.800, 59.4], ["M7", 174.800, 81.0], ["M7", 174.800, 102.6], ["M7", 174.800, 124.2], ["M7", 174.800, 145.8], ["M7", 174.800, 167.4],
  ["M7", 174.800, 189.0], ["M7", 174.800, 210.6], ["M7", 174.800, 232.2], ["M7", 174.800, 253.8], ["M7", 174.800, 275.4], ["M7", 185.600, 16.2],
  ["M7", 185.600, 37.8], ["M7", 185.600, 59.4], ["M7", 185.600, 81.0], ["M7", 185.600, 102.6], ["M7", 185.600, 124.2], ["M7", 185.600, 145.8],
  ["M7", 185.600, 167.4], ["M7", 185.600, 189.0], ["M7", 185.600, 210.6], ["M7", 185.600, 232.2], ["M7", 185.600, 253.8], ["M7", 185.600, 275.4],
  ["M7", 196.400, 16.2], ["M7", 196.400, 37.8], ["M7", 196.400, 59.4], ["M7", 196.400, 81.0], ["M7", 196.400, 102.6], ["M7", 196.400, 124.2],
  ["M7", 196.400, 145.8], ["M7", 196.400, 167.4], ["M7", 196.400, 189.0], ["M7", 196.400, 210.6], ["M7", 196.400, 232.2], ["M7", 196.400, 253.8],
  ["M7", 196.400, 275.4], ["M7", 207.200, 16.2], ["M7", 207.200, 37.8], ["M7", 207.200, 59.4], ["M7", 207.200, 81.0], ["M7", 207.200, 102.6],
  ["M7", 207.200, 124.2], ["M7", 207.200, 145.8], ["M7", 207.200, 167.4], ["M7", 207.200, 189.0], ["M7", 207.200, 210.6], ["M7", 207.200, 232.2],
  ["M7", 207.200, 253.8], ["M7", 207.200, 275.4], ["M7", 218.000, 16.2], ["M7", 218.000, 37.8], ["M7", 218.000, 59.4], ["M7", 218.000, 81.0],
  ["M7", 218.000, 102.6], ["M7", 218.000, 124.2], ["M7", 218.000, 145.8], ["M7", 218.000, 167.4], ["M7", 218.000, 189.0], ["M7", 218.000, 210.6],
  ["M7", 218.000, 232.2], ["M7", 218.000, 253.8], ["M7", 218.000, 275.4], ["M7", 228.800, 16.2], ["M7", 228.800, 37.8], ["M7", 228.800, 59.4],
  ["M7", 228.800, 81.0], ["M7", 228.800, 102.6], ["M7", 228.800, 124.2], ["M7", 228.800, 145.8], ["M7", 228.800, 167.4], ["M7", 228.800, 189.0],
  ["M7", 228.800, 210.6], ["M7", 228.800, 232.2], ["M7", 228.800, 253.8], ["M7", 228.800, 275.4], ["M7", 239.600, 16.2], ["M7", 239.600, 37.8],
  ["M7", 239.600, 59.4], ["M7", 239.600, 81.0], ["M7", 239.600, 102.6], ["M7", 239.600, 124.2], ["M7", 239.600, 145.8], ["M7", 239.600, 167.4],
  ["M7", 239.600, 189.0], ["M7", 239.600, 210.6], ["M7", 239.600, 232.2], ["M7", 239.600, 253.8], ["M7", 239.600, 275.4], ["M7", 250.400, 16.2],
  ["M7", 250.400, 37.8], ["M7", 250.400, 59.4], ["M7", 250.400, 81.0], ["M7", 250.400, 102.6], ["M7", 250.400, 124.2], ["M7", 250.400, 145.8],
  ["M7", 250.400, 167.4], ["M7", 250.400, 189.0], ["M7", 250.400, 210.6], ["M7", 250.400, 232.2], ["M7", 250.400, 253.8], ["M7", 250.400, 275.4],
  ["M7", 261.200, 16.2], ["M7", 261.200, 37.8], ["M7", 261.200, 59.4], ["M7", 261.200, 81.0], ["M7", 261.200, 102.6], ["M7", 261.200, 124.2],
  ["M7", 261.200, 145.8], ["M7", 261.200, 167.4], ["M7", 261.200, 189.0], ["M7", 261.200, 210.6], ["M7", 261.200, 232.2], ["M7", 261.200, 253.8],
  ["M7", 261.200, 275.4], ["M7", 272.000, 16.2], ["M7", 272.000, 37.8], ["M7", 272.000, 59.4], ["M7", 272.000, 81.0], ["M7", 272.000, 102.6],
  ["M7", 272.000, 124.2], ["M7", 272.000, 145.8], ["M7", 272.000, 167.4], ["M7", 272.000, 189.0], ["M7", 272.000, 210.6], ["M7", 272.000, 232.2],
  ["M7", 272.000, 253.8], ["M7", 272.000, 275.4], ["M7", 282.800, 16.2], ["M7", 282.800, 37.8], ["M7", 282.800, 59.4], ["M7", 282.800, 81.0],
  ["M7", 282.800, 102.6], ["M7", 282.800, 124.2], ["M7", 282.800, 145.8], ["M7", 282.800, 167.4], ["M7", 282.800, 189.0], ["M7", 282.800, 210.6],
  ["M7", 282.800, 232.2], ["M7", 282.800, 253.8], ["M7", 282.800, 275.4], ["M7", 293.600, 16.2], ["M7", 293.600, 37.8], ["M7", 293.600, 59.4],
  ["M7", 293.600, 81.0], ["M7", 293.600, 102.6], ["M7", 293.600, 124.2], ["M7", 293.600, 145.8], ["M7", 293.600, 167.4], ["M7", 293.600, 189.0],
  ["M7", 293.600, 210.6], ["M7", 293.600, 232.2], ["M7", 293.600, 253.8], ["M7", 293.600, 275.4], ["M7", 304.400, 16.2], ["M7", 304.400, 37.8],
  ["M7", 304.400, 59.4], ["M7", 304.400, 81.0], ["M7", 304.400, 102.6], ["M7", 304.400, 124.2], ["M7", 304.400, 145.8], ["M7", 304.400, 167.4],
  ["M7", 304.400, 189.0], ["M7", 304.400, 210.6], ["M7", 304.400, 232.2], ["M7", 304.400, 253.8], ["M7", 304.400, 275.4], ["M7", 315.200, 16.2],
  ["M7", 315.200, 37.8], ["M7", 315.200, 59.4], ["M7", 315.200, 81.0], ["M7", 315.200, 102.6], ["M7", 315.200, 124.2], ["M7", 315.200, 145.8],
  ["M7", 315.200, 167.4], ["M7", 315.200, 189.0], ["M7", 315.200, 210.6], ["M7", 315.200, 232.2], ["M7", 315.200, 253.8], ["M7", 315.200, 275.4],
  ["M7", 326.000, 16.2], ["M7", 326.000, 37.8], ["M7", 326.000, 59.4], ["M7", 326.000, 81.0], ["M7", 326.000, 102.6], ["M7", 326.000, 124.2],
  ["M7", 326.000, 145.8], ["M7", 326.000, 167.4], ["M7", 326.000, 189.0], ["M7", 326.000, 210.6], ["M7", 326.000, 232.2], ["M7", 326.000, 253.8],
  ["M7", 326.000, 275.4], ["M7", 336.800, 16.2], ["M7", 336.800, 37.8], ["M7", 336.800, 59.4], ["M7", 336.800, 81.0], ["M7", 336.800, 102.6],
  ["M7", 336.800, 124.2], ["M7", 336.800, 145.8], ["M7", 336.800, 167.4], ["M7", 336.800, 189.0], ["M7", 336.800, 210.6], ["M7", 336.800, 232.2],
  ["M7", 336.800, 253.8], ["M7", 336.800, 275.4], ["M7", 347.600, 16.2], ["M7", 347.600, 37.8], ["M7", 347.600, 59.4], ["M7", 347.600, 81.0],
  ["M7", 347.600, 102.6], ["M7", 347.600, 124.2], ["M7", 347.600, 145.8], ["M7", 347.600, 167.4], ["M7", 347.600, 189.0], ["M7", 347.600, 210.6],
  ["M7", 347.600, 232.2], ["M7", 347.600, 253.8], ["M7", 347.600, 275.4], ["M7", 358.400, 16.2], ["M7", 358.400, 37.8], ["M7", 358.400, 59.4],
  ["M7", 358.400, 81.0], ["M7", 358.400, 102.6], ["M7", 358.400, 124.2], ["M7", 358.400, 145.8], ["M7", 358.400, 167.4], ["M7", 358.400, 189.0],
  ["M7", 358.400, 210.6], ["M7", 358.400, 232.2], ["M7", 358.400, 253.8], ["M7", 358.400, 275.4], ["M7", 369.200, 16.2], ["M7", 369.200, 37.8],
  ["M7", 369.200, 59.4], ["M7", 369.200, 81.0], ["M7", 369.200, 102.6], ["M7", 369.200, 124.2], ["M7", 369.200, 145.8], ["M7", 369.200, 167.4],
  ["M7", 369.200, 189.0], ["M7", 369.200, 210.6], ["M7", 369.200, 232.2], ["M7", 369.200, 253.8], ["M7", 369.200, 275.4], ["M7", 380.000, 16.2],
  ["M7", 380.000, 37.8], ["M7", 380.000, 59.4], ["M7", 380.000, 81.0], ["M7", 380.000, 102.6], ["M7", 380.000, 124.2], ["M7", 380.000, 145.8],
  ["M7", 380.000, 167.4], ["M7", 380.000, 189.0], ["M7", 380.000, 210.6], ["M7", 380.000, 232.2], ["M7", 380.000, 253.8], ["M7", 380.000, 275.4],
  ["M7", 390.800, 16.2], ["M7", 390.800, 37.8], ["M7", 390.800, 59.4], ["M7", 390.800, 81.0], ["M7", 390.800, 102.6], ["M7", 390.800, 124.2],
  ["M7", 390.800, 145.8], ["M7", 390.800, 167.4], ["M7", 390.800, 189.0], ["M7", 390.800, 210.6], ["M7", 390.800, 232.2], ["M7", 390.800, 253.8],
  ["M7", 390.800, 275.4], ["M7", 401.600, 16.2], ["M7", 401.600, 37.8], ["M7", 401.600, 59.4], ["M7", 401.600, 81.0], ["M7", 401.600, 102.6],
  ["M7", 401.600, 124.2], ["M7", 401.600, 145.8], ["M7", 401.600, 167.4], ["M7", 401.600, 189.0], ["M7", 401.600, 210.6], ["M7", 401.600, 232.2],
  ["M7", 401.600, 253.8], ["M7", 401.600, 275.4], ["M7", 412.400, 16.2], ["M7", 412.400, 37.8], ["M7", 412.400, 59.4], ["M7", 412.400, 81.0],
  ["M7", 412.400, 102.6], ["M7", 412.400, 124.2], ["M7", 412.400, 145.8], ["M7", 412.400, 167.4], ["M7", 412.400, 189.0], ["M7", 412.400, 210.6],
  ["M7", 412.400, 232.2], ["M7", 412.400, 253.8], ["M7", 412.400, 275.4], ["M7", 423.200, 16.2], ["M7", 423.200, 37.8], ["M7", 423.200, 59.4],
  ["M7", 423.200, 81.0], ["M7", 423.200, 102.6], ["M7", 423.200, 124.2], ["M7", 423.200, 145.8], ["M7", 423.200, 167.4], ["M7", 423.200, 189.0],
  ["M7", 423.200, 210.6], ["M7", 423.200, 232.2], ["M7", 423.200, 253.8], ["M7", 423.200, 275.4], ["M7", 434.000, 16.2], ["M7", 434.000, 37.8],
  ["M7", 434.000, 59.4], ["M7", 434.000, 81.0], ["M7", 434.000, 102.6], ["M7", 434.000, 124.2], ["M7", 434.000, 145.8], ["M7", 434.000, 167.4],
  ["M7", 434.000, 189.0], ["M7", 434.000, 210.6], ["M7", 434.000, 232.2], ["M7", 434.000, 253.8], ["M7", 434.000, 275.4], ["M7", 444.800, 16.2],
  ["M7", 444.800, 37.8], ["M7", 444.800, 59.4], ["M7", 444.800, 81.0], ["M7", 444.800, 102.6], ["M7", 444.800, 124.2], ["M7", 444.800, 145.8],
  ["M7", 444.800, 167.4], ["M7", 444.800, 189.0], ["M7", 444.800, 210.6], ["M7", 444.800, 232.2], ["M7", 444.800, 253.8], ["M7", 444.800, 275.4],
]

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/models/fakeram7_2048x39.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["rtl/fakeram7_64x256.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and the chains are stitched after global placement"

[[allow]]
what = "unread_input"
names = ["s_axil_awprot", "s_axil_arprot"]
reason = "AXI4-Lite protection attributes are accepted and do not change any access"

[[allow]]
what = "unread_input"
names = ["s_axil_araddr[0]", "s_axil_araddr[1]", "s_axil_awaddr[0]", "s_axil_awaddr[1]",
         "s_axil_wdata[24]", "s_axil_wdata[25]", "s_axil_wdata[26]", "s_axil_wdata[27]",
         "s_axil_wdata[28]", "s_axil_wdata[29]", "s_axil_wdata[30]", "s_axil_wdata[31]", "s_axil_wstrb[3]"]
reason = "registers are word addressed, so address bits 1 and 0 are ignored; no writable register has bits above 23 and a counter clears on a write of any value, so write data bits 31 to 24 and their strobe select nothing"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock to the other; transparent while the clock is low, they hold the last bit of the first domain for half a cycle"

[[mutants.keep]]
module = "mtx_solve"
reason = "tool: the Yosys reading of write_data drops the dynamic part-select writes of the weight word (data[32*slot+16 +: 16] and its pair under a clear branch), so every weight and SINR differs with no mutant on; the RTL as written matches the model"

[[mutants.keep]]
module = "re_ingest"
reason = "tool: the Yosys reading of the beat assembly drops the dynamic part-select writes vector_low[64*context_beat +: 64] and parity_low[4*context_beat +: 4], so the stored vectors differ with no mutant on; the RTL as written matches the model"
