# Supply feed points of sdiv_engine: written by scripts/bump_sources.py, do not edit.
# Each bump is a 16 um pad on the 50 um array, fed at three points on its M9 strap.
[power]
sources.VDD = [
  ["M9", 13.700, 5.500],
  ["M9", 13.700, 12.500],
  ["M9", 13.700, 19.500],
  ["M9", 13.700, 55.500],
  ["M9", 13.700, 62.500],
  ["M9", 13.700, 69.500],
  ["M9", 13.700, 105.500],
  ["M9", 13.700, 112.500],
  ["M9", 13.700, 119.500],
  ["M9", 13.700, 155.500],
  ["M9", 13.700, 162.500],
  ["M9", 13.700, 169.500],
  ["M9", 13.700, 205.500],
  ["M9", 13.700, 212.500],
  ["M9", 13.700, 219.500],
  ["M9", 13.700, 255.500],
  ["M9", 13.700, 262.500],
  ["M9", 13.700, 269.500],
  ["M9", 13.700, 305.500],
  ["M9", 13.700, 312.500],
  ["M9", 13.700, 319.500],
  ["M9", 13.700, 355.500],
  ["M9", 13.700, 362.500],
  ["M9", 13.700, 369.500],
  ["M9", 63.700, 5.500],
  ["M9", 63.700, 12.500],
  ["M9", 63.700, 19.500],
  ["M9", 63.700, 55.500],
  ["M9", 63.700, 62.500],
  ["M9", 63.700, 69.500],
  ["M9", 63.700, 105.500],
  ["M9", 63.700, 112.500],
  ["M9", 63.700, 119.500],
  ["M9", 63.700, 155.500],
  ["M9", 63.700, 162.500],
  ["M9", 63.700, 169.500],
  ["M9", 63.700, 205.500],
  ["M9", 63.700, 212.500],
  ["M9", 63.700, 219.500],
  ["M9", 63.700, 255.500],
  ["M9", 63.700, 262.500],
  ["M9", 63.700, 269.500],
  ["M9", 63.700, 305.500],
  ["M9", 63.700, 312.500],
  ["M9", 63.700, 319.500],
  ["M9", 63.700, 355.500],
  ["M9", 63.700, 362.500],
  ["M9", 63.700, 369.500],
  ["M9", 113.700, 5.500],
  ["M9", 113.700, 12.500],
  ["M9", 113.700, 19.500],
  ["M9", 113.700, 55.500],
  ["M9", 113.700, 62.500],
  ["M9", 113.700, 69.500],
  ["M9", 113.700, 105.500],
  ["M9", 113.700, 112.500],
  ["M9", 113.700, 119.500],
  ["M9", 113.700, 155.500],
  ["M9", 113.700, 162.500],
  ["M9", 113.700, 169.500],
  ["M9", 113.700, 205.500],
  ["M9", 113.700, 212.500],
  ["M9", 113.700, 219.500],
  ["M9", 113.700, 255.500],
  ["M9", 113.700, 262.500],
  ["M9", 113.700, 269.500],
  ["M9", 113.700, 305.500],
  ["M9", 113.700, 312.500],
  ["M9", 113.700, 319.500],
  ["M9", 113.700, 355.500],
  ["M9", 113.700, 362.500],
  ["M9", 113.700, 369.500],
  ["M9", 163.700, 5.500],
  ["M9", 163.700, 12.500],
  ["M9", 163.700, 19.500],
  ["M9", 163.700, 55.500],
  ["M9", 163.700, 62.500],
  ["M9", 163.700, 69.500],
  ["M9", 163.700, 105.500],
  ["M9", 163.700, 112.500],
  ["M9", 163.700, 119.500],
  ["M9", 163.700, 155.500],
  ["M9", 163.700, 162.500],
  ["M9", 163.700, 169.500],
  ["M9", 163.700, 205.500],
  ["M9", 163.700, 212.500],
  ["M9", 163.700, 219.500],
  ["M9", 163.700, 255.500],
  ["M9", 163.700, 262.500],
  ["M9", 163.700, 269.500],
  ["M9", 163.700, 305.500],
  ["M9", 163.700, 312.500],
  ["M9", 163.700, 319.500],
  ["M9", 163.700, 355.500],
  ["M9", 163.700, 362.500],
  ["M9", 163.700, 369.500],
]
sources.VSS = [
  ["M9", 36.300, 30.500],
  ["M9", 36.300, 37.500],
  ["M9", 36.300, 44.500],
  ["M9", 36.300, 80.500],
  ["M9", 36.300, 87.500],
  ["M9", 36.300, 94.500],
  ["M9", 36.300, 130.500],
  ["M9", 36.300, 137.500],
  ["M9", 36.300, 144.500],
  ["M9", 36.300, 180.500],
  ["M9", 36.300, 187.500],
  ["M9", 36.300, 194.500],
  ["M9", 36.300, 230.500],
  ["M9", 36.300, 237.500],
  ["M9", 36.300, 244.500],
  ["M9", 36.300, 280.500],
  ["M9", 36.300, 287.500],
  ["M9", 36.300, 294.500],
  ["M9", 36.300, 330.500],
  ["M9", 36.300, 337.500],
  ["M9", 36.300, 344.500],
  ["M9", 36.300, 380.500],
  ["M9", 36.300, 387.500],
  ["M9", 36.300, 394.500],
  ["M9", 86.300, 30.500],
  ["M9", 86.300, 37.500],
  ["M9", 86.300, 44.500],
  ["M9", 86.300, 80.500],
  ["M9", 86.300, 87.500],
  ["M9", 86.300, 94.500],
  ["M9", 86.300, 130.500],
  ["M9", 86.300, 137.500],
  ["M9", 86.300, 144.500],
  ["M9", 86.300, 180.500],
  ["M9", 86.300, 187.500],
  ["M9", 86.300, 194.500],
  ["M9", 86.300, 230.500],
  ["M9", 86.300, 237.500],
  ["M9", 86.300, 244.500],
  ["M9", 86.300, 280.500],
  ["M9", 86.300, 287.500],
  ["M9", 86.300, 294.500],
  ["M9", 86.300, 330.500],
  ["M9", 86.300, 337.500],
  ["M9", 86.300, 344.500],
  ["M9", 86.300, 380.500],
  ["M9", 86.300, 387.500],
  ["M9", 86.300, 394.500],
  ["M9", 136.300, 30.500],
  ["M9", 136.300, 37.500],
  ["M9", 136.300, 44.500],
  ["M9", 136.300, 80.500],
  ["M9", 136.300, 87.500],
  ["M9", 136.300, 94.500],
  ["M9", 136.300, 130.500],
  ["M9", 136.300, 137.500],
  ["M9", 136.300, 144.500],
  ["M9", 136.300, 180.500],
  ["M9", 136.300, 187.500],
  ["M9", 136.300, 194.500],
  ["M9", 136.300, 230.500],
  ["M9", 136.300, 237.500],
  ["M9", 136.300, 244.500],
  ["M9", 136.300, 280.500],
  ["M9", 136.300, 287.500],
  ["M9", 136.300, 294.500],
  ["M9", 136.300, 330.500],
  ["M9", 136.300, 337.500],
  ["M9", 136.300, 344.500],
  ["M9", 136.300, 380.500],
  ["M9", 136.300, 387.500],
  ["M9", 136.300, 394.500],
  ["M9", 186.300, 30.500],
  ["M9", 186.300, 37.500],
  ["M9", 186.300, 44.500],
  ["M9", 186.300, 80.500],
  ["M9", 186.300, 87.500],
  ["M9", 186.300, 94.500],
  ["M9", 186.300, 130.500],
  ["M9", 186.300, 137.500],
  ["M9", 186.300, 144.500],
  ["M9", 186.300, 180.500],
  ["M9", 186.300, 187.500],
  ["M9", 186.300, 194.500],
  ["M9", 186.300, 230.500],
  ["M9", 186.300, 237.500],
  ["M9", 186.300, 244.500],
  ["M9", 186.300, 280.500],
  ["M9", 186.300, 287.500],
  ["M9", 186.300, 294.500],
  ["M9", 186.300, 330.500],
  ["M9", 186.300, 337.500],
  ["M9", 186.300, 344.500],
  ["M9", 186.300, 380.500],
  ["M9", 186.300, 387.500],
  ["M9", 186.300, 394.500],
]
