# Bump feed points of the top's supply mesh, written by flow/top/pdn.tcl (make top-pdn) to
# build/pfd_top/bumps.toml and committed from there. Do not edit by hand.
[power]
sources.VDD = [
  ["M9", 33.377, 33.345],
  ["M9", 33.377, 37.345],
  ["M9", 33.377, 41.345],
  ["M9", 33.377, 45.345],
  ["M9", 27.127, 33.345],
  ["M9", 27.127, 37.345],
  ["M9", 27.127, 41.345],
  ["M9", 27.127, 45.345],
  ["M9", 20.877, 33.345],
  ["M9", 20.877, 37.345],
  ["M9", 20.877, 41.345],
  ["M9", 20.877, 45.345],
  ["M9", 33.377, 133.345],
  ["M9", 33.377, 137.345],
  ["M9", 33.377, 141.345],
  ["M9", 33.377, 145.345],
  ["M9", 27.127, 133.345],
  ["M9", 27.127, 137.345],
  ["M9", 27.127, 141.345],
  ["M9", 27.127, 145.345],
  ["M9", 20.877, 133.345],
  ["M9", 20.877, 137.345],
  ["M9", 20.877, 141.345],
  ["M9", 20.877, 145.345],
  ["M9", 83.377, 83.345],
  ["M9", 83.377, 87.345],
  ["M9", 83.377, 91.345],
  ["M9", 83.377, 95.345],
  ["M9", 77.127, 83.345],
  ["M9", 77.127, 87.345],
  ["M9", 77.127, 91.345],
  ["M9", 77.127, 95.345],
  ["M9", 70.877, 83.345],
  ["M9", 70.877, 87.345],
  ["M9", 70.877, 91.345],
  ["M9", 70.877, 95.345],
  ["M9", 83.377, 183.345],
  ["M9", 83.377, 187.345],
  ["M9", 83.377, 191.345],
  ["M9", 83.377, 195.345],
  ["M9", 77.127, 183.345],
  ["M9", 77.127, 187.345],
  ["M9", 77.127, 191.345],
  ["M9", 77.127, 195.345],
  ["M9", 70.877, 183.345],
  ["M9", 70.877, 187.345],
  ["M9", 70.877, 191.345],
  ["M9", 70.877, 195.345],
  ["M9", 133.377, 33.345],
  ["M9", 133.377, 37.345],
  ["M9", 133.377, 41.345],
  ["M9", 133.377, 45.345],
  ["M9", 127.127, 33.345],
  ["M9", 127.127, 37.345],
  ["M9", 127.127, 41.345],
  ["M9", 127.127, 45.345],
  ["M9", 120.877, 33.345],
  ["M9", 120.877, 37.345],
  ["M9", 120.877, 41.345],
  ["M9", 120.877, 45.345],
  ["M9", 133.377, 133.345],
  ["M9", 133.377, 137.345],
  ["M9", 133.377, 141.345],
  ["M9", 133.377, 145.345],
  ["M9", 127.127, 133.345],
  ["M9", 127.127, 137.345],
  ["M9", 127.127, 141.345],
  ["M9", 127.127, 145.345],
  ["M9", 120.877, 133.345],
  ["M9", 120.877, 137.345],
  ["M9", 120.877, 141.345],
  ["M9", 120.877, 145.345],
  ["M9", 183.377, 83.345],
  ["M9", 183.377, 87.345],
  ["M9", 183.377, 91.345],
  ["M9", 183.377, 95.345],
  ["M9", 177.127, 83.345],
  ["M9", 177.127, 87.345],
  ["M9", 177.127, 91.345],
  ["M9", 177.127, 95.345],
  ["M9", 170.877, 83.345],
  ["M9", 170.877, 87.345],
  ["M9", 170.877, 91.345],
  ["M9", 170.877, 95.345],
  ["M9", 183.377, 183.345],
  ["M9", 183.377, 187.345],
  ["M9", 183.377, 191.345],
  ["M9", 183.377, 195.345],
  ["M9", 177.127, 183.345],
  ["M9", 177.127, 187.345],
  ["M9", 177.127, 191.345],
  ["M9", 177.127, 195.345],
  ["M9", 170.877, 183.345],
  ["M9", 170.877, 187.345],
  ["M9", 170.877, 191.345],
  ["M9", 170.877, 195.345],
  ["M9", 233.377, 33.345],
  ["M9", 233.377, 37.345],
  ["M9", 233.377, 41.345],
  ["M9", 233.377, 45.345],
  ["M9", 227.127, 33.345],
  ["M9", 227.127, 37.345],
  ["M9", 227.127, 41.345],
  ["M9", 227.127, 45.345],
  ["M9", 220.877, 33.345],
  ["M9", 220.877, 37.345],
  ["M9", 220.877, 41.345],
  ["M9", 220.877, 45.345],
  ["M9", 233.377, 133.345],
  ["M9", 233.377, 137.345],
  ["M9", 233.377, 141.345],
  ["M9", 233.377, 145.345],
  ["M9", 227.127, 133.345],
  ["M9", 227.127, 137.345],
  ["M9", 227.127, 141.345],
  ["M9", 227.127, 145.345],
  ["M9", 220.877, 133.345],
  ["M9", 220.877, 137.345],
  ["M9", 220.877, 141.345],
  ["M9", 220.877, 145.345],
  ["M9", 283.377, 83.345],
  ["M9", 283.377, 87.345],
  ["M9", 283.377, 91.345],
  ["M9", 283.377, 95.345],
  ["M9", 277.127, 83.345],
  ["M9", 277.127, 87.345],
  ["M9", 277.127, 91.345],
  ["M9", 277.127, 95.345],
  ["M9", 270.877, 83.345],
  ["M9", 270.877, 87.345],
  ["M9", 270.877, 91.345],
  ["M9", 270.877, 95.345],
  ["M9", 283.377, 183.345],
  ["M9", 283.377, 187.345],
  ["M9", 283.377, 191.345],
  ["M9", 283.377, 195.345],
  ["M9", 277.127, 183.345],
  ["M9", 277.127, 187.345],
  ["M9", 277.127, 191.345],
  ["M9", 277.127, 195.345],
  ["M9", 270.877, 183.345],
  ["M9", 270.877, 187.345],
  ["M9", 270.877, 191.345],
  ["M9", 270.877, 195.345],
  ["M9", 333.377, 33.345],
  ["M9", 333.377, 37.345],
  ["M9", 333.377, 41.345],
  ["M9", 333.377, 45.345],
  ["M9", 327.127, 33.345],
  ["M9", 327.127, 37.345],
  ["M9", 327.127, 41.345],
  ["M9", 327.127, 45.345],
  ["M9", 320.877, 33.345],
  ["M9", 320.877, 37.345],
  ["M9", 320.877, 41.345],
  ["M9", 320.877, 45.345],
  ["M9", 333.377, 133.345],
  ["M9", 333.377, 137.345],
  ["M9", 333.377, 141.345],
  ["M9", 333.377, 145.345],
  ["M9", 327.127, 133.345],
  ["M9", 327.127, 137.345],
  ["M9", 327.127, 141.345],
  ["M9", 327.127, 145.345],
  ["M9", 320.877, 133.345],
  ["M9", 320.877, 137.345],
  ["M9", 320.877, 141.345],
  ["M9", 320.877, 145.345],
  ["M9", 383.377, 83.345],
  ["M9", 383.377, 87.345],
  ["M9", 383.377, 91.345],
  ["M9", 383.377, 95.345],
  ["M9", 377.127, 83.345],
  ["M9", 377.127, 87.345],
  ["M9", 377.127, 91.345],
  ["M9", 377.127, 95.345],
  ["M9", 370.877, 83.345],
  ["M9", 370.877, 87.345],
  ["M9", 370.877, 91.345],
  ["M9", 370.877, 95.345],
  ["M9", 383.377, 183.345],
  ["M9", 383.377, 187.345],
  ["M9", 383.377, 191.345],
  ["M9", 383.377, 195.345],
  ["M9", 377.127, 183.345],
  ["M9", 377.127, 187.345],
  ["M9", 377.127, 191.345],
  ["M9", 377.127, 195.345],
  ["M9", 370.877, 183.345],
  ["M9", 370.877, 187.345],
  ["M9", 370.877, 191.345],
  ["M9", 370.877, 195.345],
  ["M9", 433.377, 33.345],
  ["M9", 433.377, 37.345],
  ["M9", 433.377, 41.345],
  ["M9", 433.377, 45.345],
  ["M9", 427.127, 33.345],
  ["M9", 427.127, 37.345],
  ["M9", 427.127, 41.345],
  ["M9", 427.127, 45.345],
  ["M9", 420.877, 33.345],
  ["M9", 420.877, 37.345],
  ["M9", 420.877, 41.345],
  ["M9", 420.877, 45.345],
  ["M9", 433.377, 133.345],
  ["M9", 433.377, 137.345],
  ["M9", 433.377, 141.345],
  ["M9", 433.377, 145.345],
  ["M9", 427.127, 133.345],
  ["M9", 427.127, 137.345],
  ["M9", 427.127, 141.345],
  ["M9", 427.127, 145.345],
  ["M9", 420.877, 133.345],
  ["M9", 420.877, 137.345],
  ["M9", 420.877, 141.345],
  ["M9", 420.877, 145.345]
]
sources.VSS = [
  ["M9", 36.502, 83.345],
  ["M9", 36.502, 87.345],
  ["M9", 36.502, 91.345],
  ["M9", 36.502, 95.345],
  ["M9", 30.252, 83.345],
  ["M9", 30.252, 87.345],
  ["M9", 30.252, 91.345],
  ["M9", 30.252, 95.345],
  ["M9", 24.002, 83.345],
  ["M9", 24.002, 87.345],
  ["M9", 24.002, 91.345],
  ["M9", 24.002, 95.345],
  ["M9", 36.502, 183.345],
  ["M9", 36.502, 187.345],
  ["M9", 36.502, 191.345],
  ["M9", 36.502, 195.345],
  ["M9", 30.252, 183.345],
  ["M9", 30.252, 187.345],
  ["M9", 30.252, 191.345],
  ["M9", 30.252, 195.345],
  ["M9", 24.002, 183.345],
  ["M9", 24.002, 187.345],
  ["M9", 24.002, 191.345],
  ["M9", 24.002, 195.345],
  ["M9", 86.502, 33.345],
  ["M9", 86.502, 37.345],
  ["M9", 86.502, 41.345],
  ["M9", 86.502, 45.345],
  ["M9", 80.252, 33.345],
  ["M9", 80.252, 37.345],
  ["M9", 80.252, 41.345],
  ["M9", 80.252, 45.345],
  ["M9", 74.002, 33.345],
  ["M9", 74.002, 37.345],
  ["M9", 74.002, 41.345],
  ["M9", 74.002, 45.345],
  ["M9", 86.502, 133.345],
  ["M9", 86.502, 137.345],
  ["M9", 86.502, 141.345],
  ["M9", 86.502, 145.345],
  ["M9", 80.252, 133.345],
  ["M9", 80.252, 137.345],
  ["M9", 80.252, 141.345],
  ["M9", 80.252, 145.345],
  ["M9", 74.002, 133.345],
  ["M9", 74.002, 137.345],
  ["M9", 74.002, 141.345],
  ["M9", 74.002, 145.345],
  ["M9", 136.502, 83.345],
  ["M9", 136.502, 87.345],
  ["M9", 136.502, 91.345],
  ["M9", 136.502, 95.345],
  ["M9", 130.252, 83.345],
  ["M9", 130.252, 87.345],
  ["M9", 130.252, 91.345],
  ["M9", 130.252, 95.345],
  ["M9", 124.002, 83.345],
  ["M9", 124.002, 87.345],
  ["M9", 124.002, 91.345],
  ["M9", 124.002, 95.345],
  ["M9", 136.502, 183.345],
  ["M9", 136.502, 187.345],
  ["M9", 136.502, 191.345],
  ["M9", 136.502, 195.345],
  ["M9", 130.252, 183.345],
  ["M9", 130.252, 187.345],
  ["M9", 130.252, 191.345],
  ["M9", 130.252, 195.345],
  ["M9", 124.002, 183.345],
  ["M9", 124.002, 187.345],
  ["M9", 124.002, 191.345],
  ["M9", 124.002, 195.345],
  ["M9", 186.502, 33.345],
  ["M9", 186.502, 37.345],
  ["M9", 186.502, 41.345],
  ["M9", 186.502, 45.345],
  ["M9", 180.252, 33.345],
  ["M9", 180.252, 37.345],
  ["M9", 180.252, 41.345],
  ["M9", 180.252, 45.345],
  ["M9", 174.002, 33.345],
  ["M9", 174.002, 37.345],
  ["M9", 174.002, 41.345],
  ["M9", 174.002, 45.345],
  ["M9", 186.502, 133.345],
  ["M9", 186.502, 137.345],
  ["M9", 186.502, 141.345],
  ["M9", 186.502, 145.345],
  ["M9", 180.252, 133.345],
  ["M9", 180.252, 137.345],
  ["M9", 180.252, 141.345],
  ["M9", 180.252, 145.345],
  ["M9", 174.002, 133.345],
  ["M9", 174.002, 137.345],
  ["M9", 174.002, 141.345],
  ["M9", 174.002, 145.345],
  ["M9", 236.502, 83.345],
  ["M9", 236.502, 87.345],
  ["M9", 236.502, 91.345],
  ["M9", 236.502, 95.345],
  ["M9", 230.252, 83.345],
  ["M9", 230.252, 87.345],
  ["M9", 230.252, 91.345],
  ["M9", 230.252, 95.345],
  ["M9", 224.002, 83.345],
  ["M9", 224.002, 87.345],
  ["M9", 224.002, 91.345],
  ["M9", 224.002, 95.345],
  ["M9", 236.502, 183.345],
  ["M9", 236.502, 187.345],
  ["M9", 236.502, 191.345],
  ["M9", 236.502, 195.345],
  ["M9", 230.252, 183.345],
  ["M9", 230.252, 187.345],
  ["M9", 230.252, 191.345],
  ["M9", 230.252, 195.345],
  ["M9", 224.002, 183.345],
  ["M9", 224.002, 187.345],
  ["M9", 224.002, 191.345],
  ["M9", 224.002, 195.345],
  ["M9", 286.502, 33.345],
  ["M9", 286.502, 37.345],
  ["M9", 286.502, 41.345],
  ["M9", 286.502, 45.345],
  ["M9", 280.252, 33.345],
  ["M9", 280.252, 37.345],
  ["M9", 280.252, 41.345],
  ["M9", 280.252, 45.345],
  ["M9", 274.002, 33.345],
  ["M9", 274.002, 37.345],
  ["M9", 274.002, 41.345],
  ["M9", 274.002, 45.345],
  ["M9", 286.502, 133.345],
  ["M9", 286.502, 137.345],
  ["M9", 286.502, 141.345],
  ["M9", 286.502, 145.345],
  ["M9", 280.252, 133.345],
  ["M9", 280.252, 137.345],
  ["M9", 280.252, 141.345],
  ["M9", 280.252, 145.345],
  ["M9", 274.002, 133.345],
  ["M9", 274.002, 137.345],
  ["M9", 274.002, 141.345],
  ["M9", 274.002, 145.345],
  ["M9", 336.502, 83.345],
  ["M9", 336.502, 87.345],
  ["M9", 336.502, 91.345],
  ["M9", 336.502, 95.345],
  ["M9", 330.252, 83.345],
  ["M9", 330.252, 87.345],
  ["M9", 330.252, 91.345],
  ["M9", 330.252, 95.345],
  ["M9", 324.002, 83.345],
  ["M9", 324.002, 87.345],
  ["M9", 324.002, 91.345],
  ["M9", 324.002, 95.345],
  ["M9", 336.502, 183.345],
  ["M9", 336.502, 187.345],
  ["M9", 336.502, 191.345],
  ["M9", 336.502, 195.345],
  ["M9", 330.252, 183.345],
  ["M9", 330.252, 187.345],
  ["M9", 330.252, 191.345],
  ["M9", 330.252, 195.345],
  ["M9", 324.002, 183.345],
  ["M9", 324.002, 187.345],
  ["M9", 324.002, 191.345],
  ["M9", 324.002, 195.345],
  ["M9", 386.502, 33.345],
  ["M9", 386.502, 37.345],
  ["M9", 386.502, 41.345],
  ["M9", 386.502, 45.345],
  ["M9", 380.252, 33.345],
  ["M9", 380.252, 37.345],
  ["M9", 380.252, 41.345],
  ["M9", 380.252, 45.345],
  ["M9", 374.002, 33.345],
  ["M9", 374.002, 37.345],
  ["M9", 374.002, 41.345],
  ["M9", 374.002, 45.345],
  ["M9", 386.502, 133.345],
  ["M9", 386.502, 137.345],
  ["M9", 386.502, 141.345],
  ["M9", 386.502, 145.345],
  ["M9", 380.252, 133.345],
  ["M9", 380.252, 137.345],
  ["M9", 380.252, 141.345],
  ["M9", 380.252, 145.345],
  ["M9", 374.002, 133.345],
  ["M9", 374.002, 137.345],
  ["M9", 374.002, 141.345],
  ["M9", 374.002, 145.345],
  ["M9", 436.502, 83.345],
  ["M9", 436.502, 87.345],
  ["M9", 436.502, 91.345],
  ["M9", 436.502, 95.345],
  ["M9", 430.252, 83.345],
  ["M9", 430.252, 87.345],
  ["M9", 430.252, 91.345],
  ["M9", 430.252, 95.345],
  ["M9", 424.002, 83.345],
  ["M9", 424.002, 87.345],
  ["M9", 424.002, 91.345],
  ["M9", 424.002, 95.345],
  ["M9", 436.502, 183.345],
  ["M9", 436.502, 187.345],
  ["M9", 436.502, 191.345],
  ["M9", 436.502, 195.345],
  ["M9", 430.252, 183.345],
  ["M9", 430.252, 187.345],
  ["M9", 430.252, 191.345],
  ["M9", 430.252, 195.345],
  ["M9", 424.002, 183.345],
  ["M9", 424.002, 187.345],
  ["M9", 424.002, 191.345],
  ["M9", 424.002, 195.345]
]
