# Bump feed points of the top's supply mesh, written by flow/top/pdn.tcl (make top-pdn) to
# build/pfd_top/bumps.toml and committed from there. Do not edit by hand.
[power]
sources.VDD = [
  ["M9", 36.190, 33.345],
  ["M9", 36.190, 37.345],
  ["M9", 36.190, 41.345],
  ["M9", 36.190, 45.345],
  ["M9", 26.190, 33.345],
  ["M9", 26.190, 37.345],
  ["M9", 26.190, 41.345],
  ["M9", 26.190, 45.345],
  ["M9", 36.190, 133.345],
  ["M9", 36.190, 137.345],
  ["M9", 36.190, 141.345],
  ["M9", 36.190, 145.345],
  ["M9", 26.190, 133.345],
  ["M9", 26.190, 137.345],
  ["M9", 26.190, 141.345],
  ["M9", 26.190, 145.345],
  ["M9", 86.190, 83.345],
  ["M9", 86.190, 87.345],
  ["M9", 86.190, 91.345],
  ["M9", 86.190, 95.345],
  ["M9", 76.190, 83.345],
  ["M9", 76.190, 87.345],
  ["M9", 76.190, 91.345],
  ["M9", 76.190, 95.345],
  ["M9", 86.190, 183.345],
  ["M9", 86.190, 187.345],
  ["M9", 86.190, 191.345],
  ["M9", 86.190, 195.345],
  ["M9", 76.190, 183.345],
  ["M9", 76.190, 187.345],
  ["M9", 76.190, 191.345],
  ["M9", 76.190, 195.345],
  ["M9", 136.190, 33.345],
  ["M9", 136.190, 37.345],
  ["M9", 136.190, 41.345],
  ["M9", 136.190, 45.345],
  ["M9", 126.190, 33.345],
  ["M9", 126.190, 37.345],
  ["M9", 126.190, 41.345],
  ["M9", 126.190, 45.345],
  ["M9", 136.190, 133.345],
  ["M9", 136.190, 137.345],
  ["M9", 136.190, 141.345],
  ["M9", 136.190, 145.345],
  ["M9", 126.190, 133.345],
  ["M9", 126.190, 137.345],
  ["M9", 126.190, 141.345],
  ["M9", 126.190, 145.345],
  ["M9", 186.190, 83.345],
  ["M9", 186.190, 87.345],
  ["M9", 186.190, 91.345],
  ["M9", 186.190, 95.345],
  ["M9", 176.190, 83.345],
  ["M9", 176.190, 87.345],
  ["M9", 176.190, 91.345],
  ["M9", 176.190, 95.345],
  ["M9", 186.190, 183.345],
  ["M9", 186.190, 187.345],
  ["M9", 186.190, 191.345],
  ["M9", 186.190, 195.345],
  ["M9", 176.190, 183.345],
  ["M9", 176.190, 187.345],
  ["M9", 176.190, 191.345],
  ["M9", 176.190, 195.345],
  ["M9", 236.190, 33.345],
  ["M9", 236.190, 37.345],
  ["M9", 236.190, 41.345],
  ["M9", 236.190, 45.345],
  ["M9", 226.190, 33.345],
  ["M9", 226.190, 37.345],
  ["M9", 226.190, 41.345],
  ["M9", 226.190, 45.345],
  ["M9", 236.190, 133.345],
  ["M9", 236.190, 137.345],
  ["M9", 236.190, 141.345],
  ["M9", 236.190, 145.345],
  ["M9", 226.190, 133.345],
  ["M9", 226.190, 137.345],
  ["M9", 226.190, 141.345],
  ["M9", 226.190, 145.345],
  ["M9", 286.190, 83.345],
  ["M9", 286.190, 87.345],
  ["M9", 286.190, 91.345],
  ["M9", 286.190, 95.345],
  ["M9", 276.190, 83.345],
  ["M9", 276.190, 87.345],
  ["M9", 276.190, 91.345],
  ["M9", 276.190, 95.345],
  ["M9", 286.190, 183.345],
  ["M9", 286.190, 187.345],
  ["M9", 286.190, 191.345],
  ["M9", 286.190, 195.345],
  ["M9", 276.190, 183.345],
  ["M9", 276.190, 187.345],
  ["M9", 276.190, 191.345],
  ["M9", 276.190, 195.345],
  ["M9", 336.190, 33.345],
  ["M9", 336.190, 37.345],
  ["M9", 336.190, 41.345],
  ["M9", 336.190, 45.345],
  ["M9", 326.190, 33.345],
  ["M9", 326.190, 37.345],
  ["M9", 326.190, 41.345],
  ["M9", 326.190, 45.345],
  ["M9", 336.190, 133.345],
  ["M9", 336.190, 137.345],
  ["M9", 336.190, 141.345],
  ["M9", 336.190, 145.345],
  ["M9", 326.190, 133.345],
  ["M9", 326.190, 137.345],
  ["M9", 326.190, 141.345],
  ["M9", 326.190, 145.345],
  ["M9", 386.190, 83.345],
  ["M9", 386.190, 87.345],
  ["M9", 386.190, 91.345],
  ["M9", 386.190, 95.345],
  ["M9", 376.190, 83.345],
  ["M9", 376.190, 87.345],
  ["M9", 376.190, 91.345],
  ["M9", 376.190, 95.345],
  ["M9", 386.190, 183.345],
  ["M9", 386.190, 187.345],
  ["M9", 386.190, 191.345],
  ["M9", 386.190, 195.345],
  ["M9", 376.190, 183.345],
  ["M9", 376.190, 187.345],
  ["M9", 376.190, 191.345],
  ["M9", 376.190, 195.345],
  ["M9", 436.190, 33.345],
  ["M9", 436.190, 37.345],
  ["M9", 436.190, 41.345],
  ["M9", 436.190, 45.345],
  ["M9", 426.190, 33.345],
  ["M9", 426.190, 37.345],
  ["M9", 426.190, 41.345],
  ["M9", 426.190, 45.345],
  ["M9", 436.190, 133.345],
  ["M9", 436.190, 137.345],
  ["M9", 436.190, 141.345],
  ["M9", 436.190, 145.345],
  ["M9", 426.190, 133.345],
  ["M9", 426.190, 137.345],
  ["M9", 426.190, 141.345],
  ["M9", 426.190, 145.345]
]
sources.VSS = [
  ["M9", 31.190, 83.345],
  ["M9", 31.190, 87.345],
  ["M9", 31.190, 91.345],
  ["M9", 31.190, 95.345],
  ["M9", 21.190, 83.345],
  ["M9", 21.190, 87.345],
  ["M9", 21.190, 91.345],
  ["M9", 21.190, 95.345],
  ["M9", 31.190, 183.345],
  ["M9", 31.190, 187.345],
  ["M9", 31.190, 191.345],
  ["M9", 31.190, 195.345],
  ["M9", 21.190, 183.345],
  ["M9", 21.190, 187.345],
  ["M9", 21.190, 191.345],
  ["M9", 21.190, 195.345],
  ["M9", 81.190, 33.345],
  ["M9", 81.190, 37.345],
  ["M9", 81.190, 41.345],
  ["M9", 81.190, 45.345],
  ["M9", 71.190, 33.345],
  ["M9", 71.190, 37.345],
  ["M9", 71.190, 41.345],
  ["M9", 71.190, 45.345],
  ["M9", 81.190, 133.345],
  ["M9", 81.190, 137.345],
  ["M9", 81.190, 141.345],
  ["M9", 81.190, 145.345],
  ["M9", 71.190, 133.345],
  ["M9", 71.190, 137.345],
  ["M9", 71.190, 141.345],
  ["M9", 71.190, 145.345],
  ["M9", 131.190, 83.345],
  ["M9", 131.190, 87.345],
  ["M9", 131.190, 91.345],
  ["M9", 131.190, 95.345],
  ["M9", 121.190, 83.345],
  ["M9", 121.190, 87.345],
  ["M9", 121.190, 91.345],
  ["M9", 121.190, 95.345],
  ["M9", 131.190, 183.345],
  ["M9", 131.190, 187.345],
  ["M9", 131.190, 191.345],
  ["M9", 131.190, 195.345],
  ["M9", 121.190, 183.345],
  ["M9", 121.190, 187.345],
  ["M9", 121.190, 191.345],
  ["M9", 121.190, 195.345],
  ["M9", 181.190, 33.345],
  ["M9", 181.190, 37.345],
  ["M9", 181.190, 41.345],
  ["M9", 181.190, 45.345],
  ["M9", 171.190, 33.345],
  ["M9", 171.190, 37.345],
  ["M9", 171.190, 41.345],
  ["M9", 171.190, 45.345],
  ["M9", 181.190, 133.345],
  ["M9", 181.190, 137.345],
  ["M9", 181.190, 141.345],
  ["M9", 181.190, 145.345],
  ["M9", 171.190, 133.345],
  ["M9", 171.190, 137.345],
  ["M9", 171.190, 141.345],
  ["M9", 171.190, 145.345],
  ["M9", 231.190, 83.345],
  ["M9", 231.190, 87.345],
  ["M9", 231.190, 91.345],
  ["M9", 231.190, 95.345],
  ["M9", 221.190, 83.345],
  ["M9", 221.190, 87.345],
  ["M9", 221.190, 91.345],
  ["M9", 221.190, 95.345],
  ["M9", 231.190, 183.345],
  ["M9", 231.190, 187.345],
  ["M9", 231.190, 191.345],
  ["M9", 231.190, 195.345],
  ["M9", 221.190, 183.345],
  ["M9", 221.190, 187.345],
  ["M9", 221.190, 191.345],
  ["M9", 221.190, 195.345],
  ["M9", 281.190, 33.345],
  ["M9", 281.190, 37.345],
  ["M9", 281.190, 41.345],
  ["M9", 281.190, 45.345],
  ["M9", 271.190, 33.345],
  ["M9", 271.190, 37.345],
  ["M9", 271.190, 41.345],
  ["M9", 271.190, 45.345],
  ["M9", 281.190, 133.345],
  ["M9", 281.190, 137.345],
  ["M9", 281.190, 141.345],
  ["M9", 281.190, 145.345],
  ["M9", 271.190, 133.345],
  ["M9", 271.190, 137.345],
  ["M9", 271.190, 141.345],
  ["M9", 271.190, 145.345],
  ["M9", 331.190, 83.345],
  ["M9", 331.190, 87.345],
  ["M9", 331.190, 91.345],
  ["M9", 331.190, 95.345],
  ["M9", 321.190, 83.345],
  ["M9", 321.190, 87.345],
  ["M9", 321.190, 91.345],
  ["M9", 321.190, 95.345],
  ["M9", 331.190, 183.345],
  ["M9", 331.190, 187.345],
  ["M9", 331.190, 191.345],
  ["M9", 331.190, 195.345],
  ["M9", 321.190, 183.345],
  ["M9", 321.190, 187.345],
  ["M9", 321.190, 191.345],
  ["M9", 321.190, 195.345],
  ["M9", 381.190, 33.345],
  ["M9", 381.190, 37.345],
  ["M9", 381.190, 41.345],
  ["M9", 381.190, 45.345],
  ["M9", 371.190, 33.345],
  ["M9", 371.190, 37.345],
  ["M9", 371.190, 41.345],
  ["M9", 371.190, 45.345],
  ["M9", 381.190, 133.345],
  ["M9", 381.190, 137.345],
  ["M9", 381.190, 141.345],
  ["M9", 381.190, 145.345],
  ["M9", 371.190, 133.345],
  ["M9", 371.190, 137.345],
  ["M9", 371.190, 141.345],
  ["M9", 371.190, 145.345],
  ["M9", 431.190, 83.345],
  ["M9", 431.190, 87.345],
  ["M9", 431.190, 91.345],
  ["M9", 431.190, 95.345],
  ["M9", 421.190, 83.345],
  ["M9", 421.190, 87.345],
  ["M9", 421.190, 91.345],
  ["M9", 421.190, 95.345],
  ["M9", 431.190, 183.345],
  ["M9", 431.190, 187.345],
  ["M9", 431.190, 191.345],
  ["M9", 431.190, 195.345],
  ["M9", 421.190, 183.345],
  ["M9", 421.190, 187.345],
  ["M9", 421.190, 191.345],
  ["M9", 421.190, 195.345]
]
