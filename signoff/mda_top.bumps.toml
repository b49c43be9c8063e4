# feed points at the bumps, copied by `make bumps` from the floorplan's bump plan (flow/mda_top/pdn.tcl)
[power]
sources.VDD = [["M9", 17.000, 14.000], ["M9", 17.000, 18.000], ["M9", 17.000, 22.000], ["M9", 17.000, 26.000], ["M9", 27.000, 14.000], ["M9", 27.000, 18.000], ["M9", 27.000, 22.000], ["M9", 27.000, 26.000], ["M9", 17.000, 54.000], ["M9", 17.000, 58.000], ["M9", 17.000, 62.000], ["M9", 17.000, 66.000], ["M9", 27.000, 54.000], ["M9", 27.000, 58.000], ["M9", 27.000, 62.000], ["M9", 27.000, 66.000], ["M9", 17.000, 94.000], ["M9", 17.000, 98.000], ["M9", 17.000, 102.000], ["M9", 17.000, 106.000], ["M9", 27.000, 94.000], ["M9", 27.000, 98.000], ["M9", 27.000, 102.000], ["M9", 27.000, 106.000], ["M9", 17.000, 134.000], ["M9", 17.000, 138.000], ["M9", 17.000, 142.000], ["M9", 17.000, 146.000], ["M9", 27.000, 134.000], ["M9", 27.000, 138.000], ["M9", 27.000, 142.000], ["M9", 27.000, 146.000], ["M9", 17.000, 174.000], ["M9", 17.000, 178.000], ["M9", 17.000, 182.000], ["M9", 17.000, 186.000], ["M9", 27.000, 174.000], ["M9", 27.000, 178.000], ["M9", 27.000, 182.000], ["M9", 27.000, 186.000], ["M9", 17.000, 214.000], ["M9", 17.000, 218.000], ["M9", 17.000, 222.000], ["M9", 17.000, 226.000], ["M9", 27.000, 214.000], ["M9", 27.000, 218.000], ["M9", 27.000, 222.000], ["M9", 27.000, 226.000], ["M9", 17.000, 254.000], ["M9", 17.000, 258.000], ["M9", 17.000, 262.000], ["M9", 17.000, 266.000], ["M9", 27.000, 254.000], ["M9", 27.000, 258.000], ["M9", 27.000, 262.000], ["M9", 27.000, 266.000], ["M9", 17.000, 294.000], ["M9", 17.000, 298.000], ["M9", 17.000, 302.000], ["M9", 17.000, 306.000], ["M9", 27.000, 294.000], ["M9", 27.000, 298.000], ["M9", 27.000, 302.000], ["M9", 27.000, 306.000], ["M9", 17.000, 334.000], ["M9", 17.000, 338.000], ["M9", 17.000, 342.000], ["M9", 17.000, 346.000], ["M9", 27.000, 334.000], ["M9", 27.000, 338.000], ["M9", 27.000, 342.000], ["M9", 27.000, 346.000], ["M9", 17.000, 374.000], ["M9", 17.000, 378.000], ["M9", 17.000, 382.000], ["M9", 17.000, 386.000], ["M9", 27.000, 374.000], ["M9", 27.000, 378.000], ["M9", 27.000, 382.000], ["M9", 27.000, 386.000], ["M9", 17.000, 414.000], ["M9", 17.000, 418.000], ["M9", 17.000, 422.000], ["M9", 17.000, 426.000], ["M9", 27.000, 414.000], ["M9", 27.000, 418.000], ["M9", 27.000, 422.000], ["M9", 27.000, 426.000], ["M9", 17.000, 454.000], ["M9", 17.000, 458.000], ["M9", 17.000, 462.000], ["M9", 17.000, 466.000], ["M9", 27.000, 454.000], ["M9", 27.000, 458.000], ["M9", 27.000, 462.000], ["M9", 27.000, 466.000], ["M9", 17.000, 494.000], ["M9", 17.000, 498.000], ["M9", 17.000, 502.000], ["M9", 17.000, 506.000], ["M9", 27.000, 494.000], ["M9", 27.000, 498.000], ["M9", 27.000, 502.000], ["M9", 27.000, 506.000], ["M9", 17.000, 534.000], ["M9", 17.000, 538.000], ["M9", 17.000, 542.000], ["M9", 17.000, 546.000], ["M9", 27.000, 534.000], ["M9", 27.000, 538.000], ["M9", 27.000, 542.000], ["M9", 27.000, 546.000], ["M9", 17.000, 574.000], ["M9", 17.000, 578.000], ["M9", 17.000, 582.000], ["M9", 17.000, 586.000], ["M9", 27.000, 574.000], ["M9", 27.000, 578.000], ["M9", 27.000, 582.000], ["M9", 27.000, 586.000], ["M9", 57.000, 14.000], ["M9", 57.000, 18.000], ["M9", 57.000, 22.000], ["M9", 57.000, 26.000], ["M9", 67.000, 14.000], ["M9", 67.000, 18.000], ["M9", 67.000, 22.000], ["M9", 67.000, 26.000], ["M9", 57.000, 54.000], ["M9", 57.000, 58.000], ["M9", 57.000, 62.000], ["M9", 57.000, 66.000], ["M9", 67.000, 54.000], ["M9", 67.000, 58.000], ["M9", 67.000, 62.000], ["M9", 67.000, 66.000], ["M9", 57.000, 94.000], ["M9", 57.000, 98.000], ["M9", 57.000, 102.000], ["M9", 57.000, 106.000], ["M9", 67.000, 94.000], ["M9", 67.000, 98.000], ["M9", 67.000, 102.000], ["M9", 67.000, 106.000], ["M9", 57.000, 134.000], ["M9", 57.000, 138.000], ["M9", 57.000, 142.000], ["M9", 57.000, 146.000], ["M9", 67.000, 134.000], ["M9", 67.000, 138.000], ["M9", 67.000, 142.000], ["M9", 67.000, 146.000], ["M9", 57.000, 174.000], ["M9", 57.000, 178.000], ["M9", 57.000, 182.000], ["M9", 57.000, 186.000], ["M9", 67.000, 174.000], ["M9", 67.000, 178.000], ["M9", 67.000, 182.000], ["M9", 67.000, 186.000], ["M9", 57.000, 214.000], ["M9", 57.000, 218.000], ["M9", 57.000, 222.000], ["M9", 57.000, 226.000], ["M9", 67.000, 214.000], ["M9", 67.000, 218.000], ["M9", 67.000, 222.000], ["M9", 67.000, 226.000], ["M9", 57.000, 254.000], ["M9", 57.000, 258.000], ["M9", 57.000, 262.000], ["M9", 57.000, 266.000], ["M9", 67.000, 254.000], ["M9", 67.000, 258.000], ["M9", 67.000, 262.000], ["M9", 67.000, 266.000], ["M9", 57.000, 294.000], ["M9", 57.000, 298.000], ["M9", 57.000, 302.000], ["M9", 57.000, 306.000], ["M9", 67.000, 294.000], ["M9", 67.000, 298.000], ["M9", 67.000, 302.000], ["M9", 67.000, 306.000], ["M9", 57.000, 334.000], ["M9", 57.000, 338.000], ["M9", 57.000, 342.000], ["M9", 57.000, 346.000], ["M9", 67.000, 334.000], ["M9", 67.000, 338.000], ["M9", 67.000, 342.000], ["M9", 67.000, 346.000], ["M9", 57.000, 374.000], ["M9", 57.000, 378.000], ["M9", 57.000, 382.000], ["M9", 57.000, 386.000], ["M9", 67.000, 374.000], ["M9", 67.000, 378.000], ["M9", 67.000, 382.000], ["M9", 67.000, 386.000], ["M9", 57.000, 414.000], ["M9", 57.000, 418.000], ["M9", 57.000, 422.000], ["M9", 57.000, 426.000], ["M9", 67.000, 414.000], ["M9", 67.000, 418.000], ["M9", 67.000, 422.000], ["M9", 67.000, 426.000], ["M9", 57.000, 454.000], ["M9", 57.000, 458.000], ["M9", 57.000, 462.000], ["M9", 57.000, 466.000], ["M9", 67.000, 454.000], ["M9", 67.000, 458.000], ["M9", 67.000, 462.000], ["M9", 67.000, 466.000], ["M9", 57.000, 494.000], ["M9", 57.000, 498.000], ["M9", 57.000, 502.000], ["M9", 57.000, 506.000], ["M9", 67.000, 494.000], ["M9", 67.000, 498.000], ["M9", 67.000, 502.000], ["M9", 67.000, 506.000], ["M9", 57.000, 534.000], ["M9", 57.000, 538.000], ["M9", 57.000, 542.000], ["M9", 57.000, 546.000], ["M9", 67.000, 534.000], ["M9", 67.000, 538.000], ["M9", 67.000, 542.000], ["M9", 67.000, 546.000], ["M9", 57.000, 574.000], ["M9", 57.000, 578.000], ["M9", 57.000, 582.000], ["M9", 57.000, 586.000], ["M9", 67.000, 574.000], ["M9", 67.000, 578.000], ["M9", 67.000, 582.000], ["M9", 67.000, 586.000], ["M9", 107.000, 14.000], ["M9", 107.000, 18.000], ["M9", 107.000, 22.000], ["M9", 107.000, 26.000], ["M9", 97.000, 14.000], ["M9", 97.000, 18.000], ["M9", 97.000, 22.000], ["M9", 97.000, 26.000], ["M9", 107.000, 54.000], ["M9", 107.000, 58.000], ["M9", 107.000, 62.000], ["M9", 107.000, 66.000], ["M9", 97.000, 54.000], ["M9", 97.000, 58.000], ["M9", 97.000, 62.000], ["M9", 97.000, 66.000], ["M9", 107.000, 94.000], ["M9", 107.000, 98.000], ["M9", 107.000, 102.000], ["M9", 107.000, 106.000], ["M9", 97.000, 94.000], ["M9", 97.000, 98.000], ["M9", 97.000, 102.000], ["M9", 97.000, 106.000], ["M9", 107.000, 134.000], ["M9", 107.000, 138.000], ["M9", 107.000, 142.000], ["M9", 107.000, 146.000], ["M9", 97.000, 134.000], ["M9", 97.000, 138.000], ["M9", 97.000, 142.000], ["M9", 97.000, 146.000], ["M9", 107.000, 174.000], ["M9", 107.000, 178.000], ["M9", 107.000, 182.000], ["M9", 107.000, 186.000], ["M9", 97.000, 174.000], ["M9", 97.000, 178.000], ["M9", 97.000, 182.000], ["M9", 97.000, 186.000], ["M9", 107.000, 214.000], ["M9", 107.000, 218.000], ["M9", 107.000, 222.000], ["M9", 107.000, 226.000], ["M9", 97.000, 214.000], ["M9", 97.000, 218.000], ["M9", 97.000, 222.000], ["M9", 97.000, 226.000], ["M9", 107.000, 254.000], ["M9", 107.000, 258.000], ["M9", 107.000, 262.000], ["M9", 107.000, 266.000], ["M9", 97.000, 254.000], ["M9", 97.000, 258.000], ["M9", 97.000, 262.000], ["M9", 97.000, 266.000], ["M9", 107.000, 294.000], ["M9", 107.000, 298.000], ["M9", 107.000, 302.000], ["M9", 107.000, 306.000], ["M9", 97.000, 294.000], ["M9", 97.000, 298.000], ["M9", 97.000, 302.000], ["M9", 97.000, 306.000], ["M9", 107.000, 334.000], ["M9", 107.000, 338.000], ["M9", 107.000, 342.000], ["M9", 107.000, 346.000], ["M9", 97.000, 334.000], ["M9", 97.000, 338.000], ["M9", 97.000, 342.000], ["M9", 97.000, 346.000], ["M9", 107.000, 374.000], ["M9", 107.000, 378.000], ["M9", 107.000, 382.000], ["M9", 107.000, 386.000], ["M9", 97.000, 374.000], ["M9", 97.000, 378.000], ["M9", 97.000, 382.000], ["M9", 97.000, 386.000], ["M9", 107.000, 414.000], ["M9", 107.000, 418.000], ["M9", 107.000, 422.000], ["M9", 107.000, 426.000], ["M9", 97.000, 414.000], ["M9", 97.000, 418.000], ["M9", 97.000, 422.000], ["M9", 97.000, 426.000], ["M9", 107.000, 454.000], ["M9", 107.000, 458.000], ["M9", 107.000, 462.000], ["M9", 107.000, 466.000], ["M9", 97.000, 454.000], ["M9", 97.000, 458.000], ["M9", 97.000, 462.000], ["M9", 97.000, 466.000], ["M9", 107.000, 494.000], ["M9", 107.000, 498.000], ["M9", 107.000, 502.000], ["M9", 107.000, 506.000], ["M9", 97.000, 494.000], ["M9", 97.000, 498.000], ["M9", 97.000, 502.000], ["M9", 97.000, 506.000], ["M9", 107.000, 534.000], ["M9", 107.000, 538.000], ["M9", 107.000, 542.000], ["M9", 107.000, 546.000], ["M9", 97.000, 534.000], ["M9", 97.000, 538.000], ["M9", 97.000, 542.000], ["M9", 97.000, 546.000], ["M9", 107.000, 574.000], ["M9", 107.000, 578.000], ["M9", 107.000, 582.000], ["M9", 107.000, 586.000], ["M9", 97.000, 574.000], ["M9", 97.000, 578.000], ["M9", 97.000, 582.000], ["M9", 97.000, 586.000], ["M9", 137.000, 14.000], ["M9", 137.000, 18.000], ["M9", 137.000, 22.000], ["M9", 137.000, 26.000], ["M9", 147.000, 14.000], ["M9", 147.000, 18.000], ["M9", 147.000, 22.000], ["M9", 147.000, 26.000], ["M9", 137.000, 54.000], ["M9", 137.000, 58.000], ["M9", 137.000, 62.000], ["M9", 137.000, 66.000], ["M9", 147.000, 54.000], ["M9", 147.000, 58.000], ["M9", 147.000, 62.000], ["M9", 147.000, 66.000], ["M9", 137.000, 94.000], ["M9", 137.000, 98.000], ["M9", 137.000, 102.000], ["M9", 137.000, 106.000], ["M9", 147.000, 94.000], ["M9", 147.000, 98.000], ["M9", 147.000, 102.000], ["M9", 147.000, 106.000], ["M9", 137.000, 134.000], ["M9", 137.000, 138.000], ["M9", 137.000, 142.000], ["M9", 137.000, 146.000], ["M9", 147.000, 134.000], ["M9", 147.000, 138.000], ["M9", 147.000, 142.000], ["M9", 147.000, 146.000], ["M9", 137.000, 174.000], ["M9", 137.000, 178.000], ["M9", 137.000, 182.000], ["M9", 137.000, 186.000], ["M9", 147.000, 174.000], ["M9", 147.000, 178.000], ["M9", 147.000, 182.000], ["M9", 147.000, 186.000], ["M9", 137.000, 214.000], ["M9", 137.000, 218.000], ["M9", 137.000, 222.000], ["M9", 137.000, 226.000], ["M9", 147.000, 214.000], ["M9", 147.000, 218.000], ["M9", 147.000, 222.000], ["M9", 147.000, 226.000], ["M9", 137.000, 254.000], ["M9", 137.000, 258.000], ["M9", 137.000, 262.000], ["M9", 137.000, 266.000], ["M9", 147.000, 254.000], ["M9", 147.000, 258.000], ["M9", 147.000, 262.000], ["M9", 147.000, 266.000], ["M9", 137.000, 294.000], ["M9", 137.000, 298.000], ["M9", 137.000, 302.000], ["M9", 137.000, 306.000], ["M9", 147.000, 294.000], ["M9", 147.000, 298.000], ["M9", 147.000, 302.000], ["M9", 147.000, 306.000], ["M9", 137.000, 334.000], ["M9", 137.000, 338.000], ["M9", 137.000, 342.000], ["M9", 137.000, 346.000], ["M9", 147.000, 334.000], ["M9", 147.000, 338.000], ["M9", 147.000, 342.000], ["M9", 147.000, 346.000], ["M9", 137.000, 374.000], ["M9", 137.000, 378.000], ["M9", 137.000, 382.000], ["M9", 137.000, 386.000], ["M9", 147.000, 374.000], ["M9", 147.000, 378.000], ["M9", 147.000, 382.000], ["M9", 147.000, 386.000], ["M9", 137.000, 414.000], ["M9", 137.000, 418.000], ["M9", 137.000, 422.000], ["M9", 137.000, 426.000], ["M9", 147.000, 414.000], ["M9", 147.000, 418.000], ["M9", 147.000, 422.000], ["M9", 147.000, 426.000], ["M9", 137.000, 454.000], ["M9", 137.000, 458.000], ["M9", 137.000, 462.000], ["M9", 137.000, 466.000], ["M9", 147.000, 454.000], ["M9", 147.000, 458.000], ["M9", 147.000, 462.000], ["M9", 147.000, 466.000], ["M9", 137.000, 494.000], ["M9", 137.000, 498.000], ["M9", 137.000, 502.000], ["M9", 137.000, 506.000], ["M9", 147.000, 494.000], ["M9", 147.000, 498.000], ["M9", 147.000, 502.000], ["M9", 147.000, 506.000], ["M9", 137.000, 534.000], ["M9", 137.000, 538.000], ["M9", 137.000, 542.000], ["M9", 137.000, 546.000], ["M9", 147.000, 534.000], ["M9", 147.000, 538.000], ["M9", 147.000, 542.000], ["M9", 147.000, 546.000], ["M9", 137.000, 574.000], ["M9", 137.000, 578.000], ["M9", 137.000, 582.000], ["M9", 137.000, 586.000], ["M9", 147.000, 574.000], ["M9", 147.000, 578.000], ["M9", 147.000, 582.000], ["M9", 147.000, 586.000], ["M9", 177.000, 14.000], ["M9", 177.000, 18.000], ["M9", 177.000, 22.000], ["M9", 177.000, 26.000], ["M9", 187.000, 14.000], ["M9", 187.000, 18.000], ["M9", 187.000, 22.000], ["M9", 187.000, 26.000], ["M9", 177.000, 54.000], ["M9", 177.000, 58.000], ["M9", 177.000, 62.000], ["M9", 177.000, 66.000], ["M9", 187.000, 54.000], ["M9", 187.000, 58.000], ["M9", 187.000, 62.000], ["M9", 187.000, 66.000], ["M9", 177.000, 94.000], ["M9", 177.000, 98.000], ["M9", 177.000, 102.000], ["M9", 177.000, 106.000], ["M9", 187.000, 94.000], ["M9", 187.000, 98.000], ["M9", 187.000, 102.000], ["M9", 187.000, 106.000], ["M9", 177.000, 134.000], ["M9", 177.000, 138.000], ["M9", 177.000, 142.000], ["M9", 177.000, 146.000], ["M9", 187.000, 134.000], ["M9", 187.000, 138.000], ["M9", 187.000, 142.000], ["M9", 187.000, 146.000], ["M9", 177.000, 174.000], ["M9", 177.000, 178.000], ["M9", 177.000, 182.000], ["M9", 177.000, 186.000], ["M9", 187.000, 174.000], ["M9", 187.000, 178.000], ["M9", 187.000, 182.000], ["M9", 187.000, 186.000], ["M9", 177.000, 214.000], ["M9", 177.000, 218.000], ["M9", 177.000, 222.000], ["M9", 177.000, 226.000], ["M9", 187.000, 214.000], ["M9", 187.000, 218.000], ["M9", 187.000, 222.000], ["M9", 187.000, 226.000], ["M9", 177.000, 254.000], ["M9", 177.000, 258.000], ["M9", 177.000, 262.000], ["M9", 177.000, 266.000], ["M9", 187.000, 254.000], ["M9", 187.000, 258.000], ["M9", 187.000, 262.000], ["M9", 187.000, 266.000], ["M9", 177.000, 294.000], ["M9", 177.000, 298.000], ["M9", 177.000, 302.000], ["M9", 177.000, 306.000], ["M9", 187.000, 294.000], ["M9", 187.000, 298.000], ["M9", 187.000, 302.000], ["M9", 187.000, 306.000], ["M9", 177.000, 334.000], ["M9", 177.000, 338.000], ["M9", 177.000, 342.000], ["M9", 177.000, 346.000], ["M9", 187.000, 334.000], ["M9", 187.000, 338.000], ["M9", 187.000, 342.000], ["M9", 187.000, 346.000], ["M9", 177.000, 374.000], ["M9", 177.000, 378.000], ["M9", 177.000, 382.000], ["M9", 177.000, 386.000], ["M9", 187.000, 374.000], ["M9", 187.000, 378.000], ["M9", 187.000, 382.000], ["M9", 187.000, 386.000], ["M9", 177.000, 414.000], ["M9", 177.000, 418.000], ["M9", 177.000, 422.000], ["M9", 177.000, 426.000], ["M9", 187.000, 414.000], ["M9", 187.000, 418.000], ["M9", 187.000, 422.000], ["M9", 187.000, 426.000], ["M9", 177.000, 454.000], ["M9", 177.000, 458.000], ["M9", 177.000, 462.000], ["M9", 177.000, 466.000], ["M9", 187.000, 454.000], ["M9", 187.000, 458.000], ["M9", 187.000, 462.000], ["M9", 187.000, 466.000], ["M9", 177.000, 494.000], ["M9", 177.000, 498.000], ["M9", 177.000, 502.000], ["M9", 177.000, 506.000], ["M9", 187.000, 494.000], ["M9", 187.000, 498.000], ["M9", 187.000, 502.000], ["M9", 187.000, 506.000], ["M9", 177.000, 534.000], ["M9", 177.000, 538.000], ["M9", 177.000, 542.000], ["M9", 177.000, 546.000], ["M9", 187.000, 534.000], ["M9", 187.000, 538.000], ["M9", 187.000, 542.000], ["M9", 187.000, 546.000], ["M9", 177.000, 574.000], ["M9", 177.000, 578.000], ["M9", 177.000, 582.000], ["M9", 177.000, 586.000], ["M9", 187.000, 574.000], ["M9", 187.000, 578.000], ["M9", 187.000, 582.000], ["M9", 187.000, 586.000], ["M9", 217.000, 14.000], ["M9", 217.000, 18.000], ["M9", 217.000, 22.000], ["M9", 217.000, 26.000], ["M9", 227.000, 14.000], ["M9", 227.000, 18.000], ["M9", 227.000, 22.000], ["M9", 227.000, 26.000], ["M9", 217.000, 54.000], ["M9", 217.000, 58.000], ["M9", 217.000, 62.000], ["M9", 217.000, 66.000], ["M9", 227.000, 54.000], ["M9", 227.000, 58.000], ["M9", 227.000, 62.000], ["M9", 227.000, 66.000], ["M9", 217.000, 94.000], ["M9", 217.000, 98.000], ["M9", 217.000, 102.000], ["M9", 217.000, 106.000], ["M9", 227.000, 94.000], ["M9", 227.000, 98.000], ["M9", 227.000, 102.000], ["M9", 227.000, 106.000], ["M9", 217.000, 134.000], ["M9", 217.000, 138.000], ["M9", 217.000, 142.000], ["M9", 217.000, 146.000], ["M9", 227.000, 134.000], ["M9", 227.000, 138.000], ["M9", 227.000, 142.000], ["M9", 227.000, 146.000], ["M9", 217.000, 174.000], ["M9", 217.000, 178.000], ["M9", 217.000, 182.000], ["M9", 217.000, 186.000], ["M9", 227.000, 174.000], ["M9", 227.000, 178.000], ["M9", 227.000, 182.000], ["M9", 227.000, 186.000], ["M9", 217.000, 214.000], ["M9", 217.000, 218.000], ["M9", 217.000, 222.000], ["M9", 217.000, 226.000], ["M9", 227.000, 214.000], ["M9", 227.000, 218.000], ["M9", 227.000, 222.000], ["M9", 227.000, 226.000], ["M9", 217.000, 254.000], ["M9", 217.000, 258.000], ["M9", 217.000, 262.000], ["M9", 217.000, 266.000], ["M9", 227.000, 254.000], ["M9", 227.000, 258.000], ["M9", 227.000, 262.000], ["M9", 227.000, 266.000], ["M9", 217.000, 294.000], ["M9", 217.000, 298.000], ["M9", 217.000, 302.000], ["M9", 217.000, 306.000], ["M9", 227.000, 294.000], ["M9", 227.000, 298.000], ["M9", 227.000, 302.000], ["M9", 227.000, 306.000], ["M9", 217.000, 334.000], ["M9", 217.000, 338.000], ["M9", 217.000, 342.000], ["M9", 217.000, 346.000], ["M9", 227.000, 334.000], ["M9", 227.000, 338.000], ["M9", 227.000, 342.000], ["M9", 227.000, 346.000], ["M9", 217.000, 374.000], ["M9", 217.000, 378.000], ["M9", 217.000, 382.000], ["M9", 217.000, 386.000], ["M9", 227.000, 374.000], ["M9", 227.000, 378.000], ["M9", 227.000, 382.000], ["M9", 227.000, 386.000], ["M9", 217.000, 414.000], ["M9", 217.000, 418.000], ["M9", 217.000, 422.000], ["M9", 217.000, 426.000], ["M9", 227.000, 414.000], ["M9", 227.000, 418.000], ["M9", 227.000, 422.000], ["M9", 227.000, 426.000], ["M9", 217.000, 454.000], ["M9", 217.000, 458.000], ["M9", 217.000, 462.000], ["M9", 217.000, 466.000], ["M9", 227.000, 454.000], ["M9", 227.000, 458.000], ["M9", 227.000, 462.000], ["M9", 227.000, 466.000], ["M9", 217.000, 494.000], ["M9", 217.000, 498.000], ["M9", 217.000, 502.000], ["M9", 217.000, 506.000], ["M9", 227.000, 494.000], ["M9", 227.000, 498.000], ["M9", 227.000, 502.000], ["M9", 227.000, 506.000], ["M9", 217.000, 534.000], ["M9", 217.000, 538.000], ["M9", 217.000, 542.000], ["M9", 217.000, 546.000], ["M9", 227.000, 534.000], ["M9", 227.000, 538.000], ["M9", 227.000, 542.000], ["M9", 227.000, 546.000], ["M9", 217.000, 574.000], ["M9", 217.000, 578.000], ["M9", 217.000, 582.000], ["M9", 217.000, 586.000], ["M9", 227.000, 574.000], ["M9", 227.000, 578.000], ["M9", 227.000, 582.000], ["M9", 227.000, 586.000], ["M9", 257.000, 14.000], ["M9", 257.000, 18.000], ["M9", 257.000, 22.000], ["M9", 257.000, 26.000], ["M9", 267.000, 14.000], ["M9", 267.000, 18.000], ["M9", 267.000, 22.000], ["M9", 267.000, 26.000], ["M9", 257.000, 54.000], ["M9", 257.000, 58.000], ["M9", 257.000, 62.000], ["M9", 257.000, 66.000], ["M9", 267.000, 54.000], ["M9", 267.000, 58.000], ["M9", 267.000, 62.000], ["M9", 267.000, 66.000], ["M9", 257.000, 94.000], ["M9", 257.000, 98.000], ["M9", 257.000, 102.000], ["M9", 257.000, 106.000], ["M9", 267.000, 94.000], ["M9", 267.000, 98.000], ["M9", 267.000, 102.000], ["M9", 267.000, 106.000], ["M9", 257.000, 134.000], ["M9", 257.000, 138.000], ["M9", 257.000, 142.000], ["M9", 257.000, 146.000], ["M9", 267.000, 134.000], ["M9", 267.000, 138.000], ["M9", 267.000, 142.000], ["M9", 267.000, 146.000], ["M9", 257.000, 174.000], ["M9", 257.000, 178.000], ["M9", 257.000, 182.000], ["M9", 257.000, 186.000], ["M9", 267.000, 174.000], ["M9", 267.000, 178.000], ["M9", 267.000, 182.000], ["M9", 267.000, 186.000], ["M9", 257.000, 214.000], ["M9", 257.000, 218.000], ["M9", 257.000, 222.000], ["M9", 257.000, 226.000], ["M9", 267.000, 214.000], ["M9", 267.000, 218.000], ["M9", 267.000, 222.000], ["M9", 267.000, 226.000], ["M9", 257.000, 254.000], ["M9", 257.000, 258.000], ["M9", 257.000, 262.000], ["M9", 257.000, 266.000], ["M9", 267.000, 254.000], ["M9", 267.000, 258.000], ["M9", 267.000, 262.000], ["M9", 267.000, 266.000], ["M9", 257.000, 294.000], ["M9", 257.000, 298.000], ["M9", 257.000, 302.000], ["M9", 257.000, 306.000], ["M9", 267.000, 294.000], ["M9", 267.000, 298.000], ["M9", 267.000, 302.000], ["M9", 267.000, 306.000], ["M9", 257.000, 334.000], ["M9", 257.000, 338.000], ["M9", 257.000, 342.000], ["M9", 257.000, 346.000], ["M9", 267.000, 334.000], ["M9", 267.000, 338.000], ["M9", 267.000, 342.000], ["M9", 267.000, 346.000], ["M9", 257.000, 374.000], ["M9", 257.000, 378.000], ["M9", 257.000, 382.000], ["M9", 257.000, 386.000], ["M9", 267.000, 374.000], ["M9", 267.000, 378.000], ["M9", 267.000, 382.000], ["M9", 267.000, 386.000], ["M9", 257.000, 414.000], ["M9", 257.000, 418.000], ["M9", 257.000, 422.000], ["M9", 257.000, 426.000], ["M9", 267.000, 414.000], ["M9", 267.000, 418.000], ["M9", 267.000, 422.000], ["M9", 267.000, 426.000], ["M9", 257.000, 454.000], ["M9", 257.000, 458.000], ["M9", 257.000, 462.000], ["M9", 257.000, 466.000], ["M9", 267.000, 454.000], ["M9", 267.000, 458.000], ["M9", 267.000, 462.000], ["M9", 267.000, 466.000], ["M9", 257.000, 494.000], ["M9", 257.000, 498.000], ["M9", 257.000, 502.000], ["M9", 257.000, 506.000], ["M9", 267.000, 494.000], ["M9", 267.000, 498.000], ["M9", 267.000, 502.000], ["M9", 267.000, 506.000], ["M9", 257.000, 534.000], ["M9", 257.000, 538.000], ["M9", 257.000, 542.000], ["M9", 257.000, 546.000], ["M9", 267.000, 534.000], ["M9", 267.000, 538.000], ["M9", 267.000, 542.000], ["M9", 267.000, 546.000], ["M9", 257.000, 574.000], ["M9", 257.000, 578.000], ["M9", 257.000, 582.000], ["M9", 257.000, 586.000], ["M9", 267.000, 574.000], ["M9", 267.000, 578.000], ["M9", 267.000, 582.000], ["M9", 267.000, 586.000], ["M9", 297.000, 14.000], ["M9", 297.000, 18.000], ["M9", 297.000, 22.000], ["M9", 297.000, 26.000], ["M9", 307.000, 14.000], ["M9", 307.000, 18.000], ["M9", 307.000, 22.000], ["M9", 307.000, 26.000], ["M9", 297.000, 54.000], ["M9", 297.000, 58.000], ["M9", 297.000, 62.000], ["M9", 297.000, 66.000], ["M9", 307.000, 54.000], ["M9", 307.000, 58.000], ["M9", 307.000, 62.000], ["M9", 307.000, 66.000], ["M9", 297.000, 94.000], ["M9", 297.000, 98.000], ["M9", 297.000, 102.000], ["M9", 297.000, 106.000], ["M9", 307.000, 94.000], ["M9", 307.000, 98.000], ["M9", 307.000, 102.000], ["M9", 307.000, 106.000], ["M9", 297.000, 134.000], ["M9", 297.000, 138.000], ["M9", 297.000, 142.000], ["M9", 297.000, 146.000], ["M9", 307.000, 134.000], ["M9", 307.000, 138.000], ["M9", 307.000, 142.000], ["M9", 307.000, 146.000], ["M9", 297.000, 174.000], ["M9", 297.000, 178.000], ["M9", 297.000, 182.000], ["M9", 297.000, 186.000], ["M9", 307.000, 174.000], ["M9", 307.000, 178.000], ["M9", 307.000, 182.000], ["M9", 307.000, 186.000], ["M9", 297.000, 214.000], ["M9", 297.000, 218.000], ["M9", 297.000, 222.000], ["M9", 297.000, 226.000], ["M9", 307.000, 214.000], ["M9", 307.000, 218.000], ["M9", 307.000, 222.000], ["M9", 307.000, 226.000], ["M9", 297.000, 254.000], ["M9", 297.000, 258.000], ["M9", 297.000, 262.000], ["M9", 297.000, 266.000], ["M9", 307.000, 254.000], ["M9", 307.000, 258.000], ["M9", 307.000, 262.000], ["M9", 307.000, 266.000], ["M9", 297.000, 294.000], ["M9", 297.000, 298.000], ["M9", 297.000, 302.000], ["M9", 297.000, 306.000], ["M9", 307.000, 294.000], ["M9", 307.000, 298.000], ["M9", 307.000, 302.000], ["M9", 307.000, 306.000], ["M9", 297.000, 334.000], ["M9", 297.000, 338.000], ["M9", 297.000, 342.000], ["M9", 297.000, 346.000], ["M9", 307.000, 334.000], ["M9", 307.000, 338.000], ["M9", 307.000, 342.000], ["M9", 307.000, 346.000], ["M9", 297.000, 374.000], ["M9", 297.000, 378.000], ["M9", 297.000, 382.000], ["M9", 297.000, 386.000], ["M9", 307.000, 374.000], ["M9", 307.000, 378.000], ["M9", 307.000, 382.000], ["M9", 307.000, 386.000], ["M9", 297.000, 414.000], ["M9", 297.000, 418.000], ["M9", 297.000, 422.000], ["M9", 297.000, 426.000], ["M9", 307.000, 414.000], ["M9", 307.000, 418.000], ["M9", 307.000, 422.000], ["M9", 307.000, 426.000], ["M9", 297.000, 454.000], ["M9", 297.000, 458.000], ["M9", 297.000, 462.000], ["M9", 297.000, 466.000], ["M9", 307.000, 454.000], ["M9", 307.000, 458.000], ["M9", 307.000, 462.000], ["M9", 307.000, 466.000], ["M9", 297.000, 494.000], ["M9", 297.000, 498.000], ["M9", 297.000, 502.000], ["M9", 297.000, 506.000], ["M9", 307.000, 494.000], ["M9", 307.000, 498.000], ["M9", 307.000, 502.000], ["M9", 307.000, 506.000], ["M9", 297.000, 534.000], ["M9", 297.000, 538.000], ["M9", 297.000, 542.000], ["M9", 297.000, 546.000], ["M9", 307.000, 534.000], ["M9", 307.000, 538.000], ["M9", 307.000, 542.000], ["M9", 307.000, 546.000], ["M9", 297.000, 574.000], ["M9", 297.000, 578.000], ["M9", 297.000, 582.000], ["M9", 297.000, 586.000], ["M9", 307.000, 574.000], ["M9", 307.000, 578.000], ["M9", 307.000, 582.000], ["M9", 307.000, 586.000]]
sources.VSS = [["M9", 32.000, 34.000], ["M9", 32.000, 38.000], ["M9", 32.000, 42.000], ["M9", 32.000, 46.000], ["M9", 42.000, 34.000], ["M9", 42.000, 38.000], ["M9", 42.000, 42.000], ["M9", 42.000, 46.000], ["M9", 32.000, 74.000], ["M9", 32.000, 78.000], ["M9", 32.000, 82.000], ["M9", 32.000, 86.000], ["M9", 42.000, 74.000], ["M9", 42.000, 78.000], ["M9", 42.000, 82.000], ["M9", 42.000, 86.000], ["M9", 32.000, 114.000], ["M9", 32.000, 118.000], ["M9", 32.000, 122.000], ["M9", 32.000, 126.000], ["M9", 42.000, 114.000], ["M9", 42.000, 118.000], ["M9", 42.000, 122.000], ["M9", 42.000, 126.000], ["M9", 32.000, 154.000], ["M9", 32.000, 158.000], ["M9", 32.000, 162.000], ["M9", 32.000, 166.000], ["M9", 42.000, 154.000], ["M9", 42.000, 158.000], ["M9", 42.000, 162.000], ["M9", 42.000, 166.000], ["M9", 32.000, 194.000], ["M9", 32.000, 198.000], ["M9", 32.000, 202.000], ["M9", 32.000, 206.000], ["M9", 42.000, 194.000], ["M9", 42.000, 198.000], ["M9", 42.000, 202.000], ["M9", 42.000, 206.000], ["M9", 32.000, 234.000], ["M9", 32.000, 238.000], ["M9", 32.000, 242.000], ["M9", 32.000, 246.000], ["M9", 42.000, 234.000], ["M9", 42.000, 238.000], ["M9", 42.000, 242.000], ["M9", 42.000, 246.000], ["M9", 32.000, 274.000], ["M9", 32.000, 278.000], ["M9", 32.000, 282.000], ["M9", 32.000, 286.000], ["M9", 42.000, 274.000], ["M9", 42.000, 278.000], ["M9", 42.000, 282.000], ["M9", 42.000, 286.000], ["M9", 32.000, 314.000], ["M9", 32.000, 318.000], ["M9", 32.000, 322.000], ["M9", 32.000, 326.000], ["M9", 42.000, 314.000], ["M9", 42.000, 318.000], ["M9", 42.000, 322.000], ["M9", 42.000, 326.000], ["M9", 32.000, 354.000], ["M9", 32.000, 358.000], ["M9", 32.000, 362.000], ["M9", 32.000, 366.000], ["M9", 42.000, 354.000], ["M9", 42.000, 358.000], ["M9", 42.000, 362.000], ["M9", 42.000, 366.000], ["M9", 32.000, 394.000], ["M9", 32.000, 398.000], ["M9", 32.000, 402.000], ["M9", 32.000, 406.000], ["M9", 42.000, 394.000], ["M9", 42.000, 398.000], ["M9", 42.000, 402.000], ["M9", 42.000, 406.000], ["M9", 32.000, 434.000], ["M9", 32.000, 438.000], ["M9", 32.000, 442.000], ["M9", 32.000, 446.000], ["M9", 42.000, 434.000], ["M9", 42.000, 438.000], ["M9", 42.000, 442.000], ["M9", 42.000, 446.000], ["M9", 32.000, 474.000], ["M9", 32.000, 478.000], ["M9", 32.000, 482.000], ["M9", 32.000, 486.000], ["M9", 42.000, 474.000], ["M9", 42.000, 478.000], ["M9", 42.000, 482.000], ["M9", 42.000, 486.000], ["M9", 32.000, 514.000], ["M9", 32.000, 518.000], ["M9", 32.000, 522.000], ["M9", 32.000, 526.000], ["M9", 42.000, 514.000], ["M9", 42.000, 518.000], ["M9", 42.000, 522.000], ["M9", 42.000, 526.000], ["M9", 32.000, 554.000], ["M9", 32.000, 558.000], ["M9", 32.000, 562.000], ["M9", 32.000, 566.000], ["M9", 42.000, 554.000], ["M9", 42.000, 558.000], ["M9", 42.000, 562.000], ["M9", 42.000, 566.000], ["M9", 32.000, 592.125], ["M9", 32.000, 592.375], ["M9", 32.000, 592.625], ["M9", 32.000, 592.875], ["M9", 42.000, 592.125], ["M9", 42.000, 592.375], ["M9", 42.000, 592.625], ["M9", 42.000, 592.875], ["M9", 72.000, 34.000], ["M9", 72.000, 38.000], ["M9", 72.000, 42.000], ["M9", 72.000, 46.000], ["M9", 82.000, 34.000], ["M9", 82.000, 38.000], ["M9", 82.000, 42.000], ["M9", 82.000, 46.000], ["M9", 72.000, 74.000], ["M9", 72.000, 78.000], ["M9", 72.000, 82.000], ["M9", 72.000, 86.000], ["M9", 82.000, 74.000], ["M9", 82.000, 78.000], ["M9", 82.000, 82.000], ["M9", 82.000, 86.000], ["M9", 72.000, 114.000], ["M9", 72.000, 118.000], ["M9", 72.000, 122.000], ["M9", 72.000, 126.000], ["M9", 82.000, 114.000], ["M9", 82.000, 118.000], ["M9", 82.000, 122.000], ["M9", 82.000, 126.000], ["M9", 72.000, 154.000], ["M9", 72.000, 158.000], ["M9", 72.000, 162.000], ["M9", 72.000, 166.000], ["M9", 82.000, 154.000], ["M9", 82.000, 158.000], ["M9", 82.000, 162.000], ["M9", 82.000, 166.000], ["M9", 72.000, 194.000], ["M9", 72.000, 198.000], ["M9", 72.000, 202.000], ["M9", 72.000, 206.000], ["M9", 82.000, 194.000], ["M9", 82.000, 198.000], ["M9", 82.000, 202.000], ["M9", 82.000, 206.000], ["M9", 72.000, 234.000], ["M9", 72.000, 238.000], ["M9", 72.000, 242.000], ["M9", 72.000, 246.000], ["M9", 82.000, 234.000], ["M9", 82.000, 238.000], ["M9", 82.000, 242.000], ["M9", 82.000, 246.000], ["M9", 72.000, 274.000], ["M9", 72.000, 278.000], ["M9", 72.000, 282.000], ["M9", 72.000, 286.000], ["M9", 82.000, 274.000], ["M9", 82.000, 278.000], ["M9", 82.000, 282.000], ["M9", 82.000, 286.000], ["M9", 72.000, 314.000], ["M9", 72.000, 318.000], ["M9", 72.000, 322.000], ["M9", 72.000, 326.000], ["M9", 82.000, 314.000], ["M9", 82.000, 318.000], ["M9", 82.000, 322.000], ["M9", 82.000, 326.000], ["M9", 72.000, 354.000], ["M9", 72.000, 358.000], ["M9", 72.000, 362.000], ["M9", 72.000, 366.000], ["M9", 82.000, 354.000], ["M9", 82.000, 358.000], ["M9", 82.000, 362.000], ["M9", 82.000, 366.000], ["M9", 72.000, 394.000], ["M9", 72.000, 398.000], ["M9", 72.000, 402.000], ["M9", 72.000, 406.000], ["M9", 82.000, 394.000], ["M9", 82.000, 398.000], ["M9", 82.000, 402.000], ["M9", 82.000, 406.000], ["M9", 72.000, 434.000], ["M9", 72.000, 438.000], ["M9", 72.000, 442.000], ["M9", 72.000, 446.000], ["M9", 82.000, 434.000], ["M9", 82.000, 438.000], ["M9", 82.000, 442.000], ["M9", 82.000, 446.000], ["M9", 72.000, 474.000], ["M9", 72.000, 478.000], ["M9", 72.000, 482.000], ["M9", 72.000, 486.000], ["M9", 82.000, 474.000], ["M9", 82.000, 478.000], ["M9", 82.000, 482.000], ["M9", 82.000, 486.000], ["M9", 72.000, 514.000], ["M9", 72.000, 518.000], ["M9", 72.000, 522.000], ["M9", 72.000, 526.000], ["M9", 82.000, 514.000], ["M9", 82.000, 518.000], ["M9", 82.000, 522.000], ["M9", 82.000, 526.000], ["M9", 72.000, 554.000], ["M9", 72.000, 558.000], ["M9", 72.000, 562.000], ["M9", 72.000, 566.000], ["M9", 82.000, 554.000], ["M9", 82.000, 558.000], ["M9", 82.000, 562.000], ["M9", 82.000, 566.000], ["M9", 72.000, 592.125], ["M9", 72.000, 592.375], ["M9", 72.000, 592.625], ["M9", 72.000, 592.875], ["M9", 82.000, 592.125], ["M9", 82.000, 592.375], ["M9", 82.000, 592.625], ["M9", 82.000, 592.875], ["M9", 112.000, 34.000], ["M9", 112.000, 38.000], ["M9", 112.000, 42.000], ["M9", 112.000, 46.000], ["M9", 122.000, 34.000], ["M9", 122.000, 38.000], ["M9", 122.000, 42.000], ["M9", 122.000, 46.000], ["M9", 112.000, 74.000], ["M9", 112.000, 78.000], ["M9", 112.000, 82.000], ["M9", 112.000, 86.000], ["M9", 122.000, 74.000], ["M9", 122.000, 78.000], ["M9", 122.000, 82.000], ["M9", 122.000, 86.000], ["M9", 112.000, 114.000], ["M9", 112.000, 118.000], ["M9", 112.000, 122.000], ["M9", 112.000, 126.000], ["M9", 122.000, 114.000], ["M9", 122.000, 118.000], ["M9", 122.000, 122.000], ["M9", 122.000, 126.000], ["M9", 112.000, 154.000], ["M9", 112.000, 158.000], ["M9", 112.000, 162.000], ["M9", 112.000, 166.000], ["M9", 122.000, 154.000], ["M9", 122.000, 158.000], ["M9", 122.000, 162.000], ["M9", 122.000, 166.000], ["M9", 112.000, 194.000], ["M9", 112.000, 198.000], ["M9", 112.000, 202.000], ["M9", 112.000, 206.000], ["M9", 122.000, 194.000], ["M9", 122.000, 198.000], ["M9", 122.000, 202.000], ["M9", 122.000, 206.000], ["M9", 112.000, 234.000], ["M9", 112.000, 238.000], ["M9", 112.000, 242.000], ["M9", 112.000, 246.000], ["M9", 122.000, 234.000], ["M9", 122.000, 238.000], ["M9", 122.000, 242.000], ["M9", 122.000, 246.000], ["M9", 112.000, 274.000], ["M9", 112.000, 278.000], ["M9", 112.000, 282.000], ["M9", 112.000, 286.000], ["M9", 122.000, 274.000], ["M9", 122.000, 278.000], ["M9", 122.000, 282.000], ["M9", 122.000, 286.000], ["M9", 112.000, 314.000], ["M9", 112.000, 318.000], ["M9", 112.000, 322.000], ["M9", 112.000, 326.000], ["M9", 122.000, 314.000], ["M9", 122.000, 318.000], ["M9", 122.000, 322.000], ["M9", 122.000, 326.000], ["M9", 112.000, 354.000], ["M9", 112.000, 358.000], ["M9", 112.000, 362.000], ["M9", 112.000, 366.000], ["M9", 122.000, 354.000], ["M9", 122.000, 358.000], ["M9", 122.000, 362.000], ["M9", 122.000, 366.000], ["M9", 112.000, 394.000], ["M9", 112.000, 398.000], ["M9", 112.000, 402.000], ["M9", 112.000, 406.000], ["M9", 122.000, 394.000], ["M9", 122.000, 398.000], ["M9", 122.000, 402.000], ["M9", 122.000, 406.000], ["M9", 112.000, 434.000], ["M9", 112.000, 438.000], ["M9", 112.000, 442.000], ["M9", 112.000, 446.000], ["M9", 122.000, 434.000], ["M9", 122.000, 438.000], ["M9", 122.000, 442.000], ["M9", 122.000, 446.000], ["M9", 112.000, 474.000], ["M9", 112.000, 478.000], ["M9", 112.000, 482.000], ["M9", 112.000, 486.000], ["M9", 122.000, 474.000], ["M9", 122.000, 478.000], ["M9", 122.000, 482.000], ["M9", 122.000, 486.000], ["M9", 112.000, 514.000], ["M9", 112.000, 518.000], ["M9", 112.000, 522.000], ["M9", 112.000, 526.000], ["M9", 122.000, 514.000], ["M9", 122.000, 518.000], ["M9", 122.000, 522.000], ["M9", 122.000, 526.000], ["M9", 112.000, 554.000], ["M9", 112.000, 558.000], ["M9", 112.000, 562.000], ["M9", 112.000, 566.000], ["M9", 122.000, 554.000], ["M9", 122.000, 558.000], ["M9", 122.000, 562.000], ["M9", 122.000, 566.000], ["M9", 112.000, 592.125], ["M9", 112.000, 592.375], ["M9", 112.000, 592.625], ["M9", 112.000, 592.875], ["M9", 122.000, 592.125], ["M9", 122.000, 592.375], ["M9", 122.000, 592.625], ["M9", 122.000, 592.875], ["M9", 152.000, 34.000], ["M9", 152.000, 38.000], ["M9", 152.000, 42.000], ["M9", 152.000, 46.000], ["M9", 162.000, 34.000], ["M9", 162.000, 38.000], ["M9", 162.000, 42.000], ["M9", 162.000, 46.000], ["M9", 152.000, 74.000], ["M9", 152.000, 78.000], ["M9", 152.000, 82.000], ["M9", 152.000, 86.000], ["M9", 162.000, 74.000], ["M9", 162.000, 78.000], ["M9", 162.000, 82.000], ["M9", 162.000, 86.000], ["M9", 152.000, 114.000], ["M9", 152.000, 118.000], ["M9", 152.000, 122.000], ["M9", 152.000, 126.000], ["M9", 162.000, 114.000], ["M9", 162.000, 118.000], ["M9", 162.000, 122.000], ["M9", 162.000, 126.000], ["M9", 152.000, 154.000], ["M9", 152.000, 158.000], ["M9", 152.000, 162.000], ["M9", 152.000, 166.000], ["M9", 162.000, 154.000], ["M9", 162.000, 158.000], ["M9", 162.000, 162.000], ["M9", 162.000, 166.000], ["M9", 152.000, 194.000], ["M9", 152.000, 198.000], ["M9", 152.000, 202.000], ["M9", 152.000, 206.000], ["M9", 162.000, 194.000], ["M9", 162.000, 198.000], ["M9", 162.000, 202.000], ["M9", 162.000, 206.000], ["M9", 152.000, 234.000], ["M9", 152.000, 238.000], ["M9", 152.000, 242.000], ["M9", 152.000, 246.000], ["M9", 162.000, 234.000], ["M9", 162.000, 238.000], ["M9", 162.000, 242.000], ["M9", 162.000, 246.000], ["M9", 152.000, 274.000], ["M9", 152.000, 278.000], ["M9", 152.000, 282.000], ["M9", 152.000, 286.000], ["M9", 162.000, 274.000], ["M9", 162.000, 278.000], ["M9", 162.000, 282.000], ["M9", 162.000, 286.000], ["M9", 152.000, 314.000], ["M9", 152.000, 318.000], ["M9", 152.000, 322.000], ["M9", 152.000, 326.000], ["M9", 162.000, 314.000], ["M9", 162.000, 318.000], ["M9", 162.000, 322.000], ["M9", 162.000, 326.000], ["M9", 152.000, 354.000], ["M9", 152.000, 358.000], ["M9", 152.000, 362.000], ["M9", 152.000, 366.000], ["M9", 162.000, 354.000], ["M9", 162.000, 358.000], ["M9", 162.000, 362.000], ["M9", 162.000, 366.000], ["M9", 152.000, 394.000], ["M9", 152.000, 398.000], ["M9", 152.000, 402.000], ["M9", 152.000, 406.000], ["M9", 162.000, 394.000], ["M9", 162.000, 398.000], ["M9", 162.000, 402.000], ["M9", 162.000, 406.000], ["M9", 152.000, 434.000], ["M9", 152.000, 438.000], ["M9", 152.000, 442.000], ["M9", 152.000, 446.000], ["M9", 162.000, 434.000], ["M9", 162.000, 438.000], ["M9", 162.000, 442.000], ["M9", 162.000, 446.000], ["M9", 152.000, 474.000], ["M9", 152.000, 478.000], ["M9", 152.000, 482.000], ["M9", 152.000, 486.000], ["M9", 162.000, 474.000], ["M9", 162.000, 478.000], ["M9", 162.000, 482.000], ["M9", 162.000, 486.000], ["M9", 152.000, 514.000], ["M9", 152.000, 518.000], ["M9", 152.000, 522.000], ["M9", 152.000, 526.000], ["M9", 162.000, 514.000], ["M9", 162.000, 518.000], ["M9", 162.000, 522.000], ["M9", 162.000, 526.000], ["M9", 152.000, 554.000], ["M9", 152.000, 558.000], ["M9", 152.000, 562.000], ["M9", 152.000, 566.000], ["M9", 162.000, 554.000], ["M9", 162.000, 558.000], ["M9", 162.000, 562.000], ["M9", 162.000, 566.000], ["M9", 152.000, 592.125], ["M9", 152.000, 592.375], ["M9", 152.000, 592.625], ["M9", 152.000, 592.875], ["M9", 162.000, 592.125], ["M9", 162.000, 592.375], ["M9", 162.000, 592.625], ["M9", 162.000, 592.875], ["M9", 192.000, 34.000], ["M9", 192.000, 38.000], ["M9", 192.000, 42.000], ["M9", 192.000, 46.000], ["M9", 202.000, 34.000], ["M9", 202.000, 38.000], ["M9", 202.000, 42.000], ["M9", 202.000, 46.000], ["M9", 192.000, 74.000], ["M9", 192.000, 78.000], ["M9", 192.000, 82.000], ["M9", 192.000, 86.000], ["M9", 202.000, 74.000], ["M9", 202.000, 78.000], ["M9", 202.000, 82.000], ["M9", 202.000, 86.000], ["M9", 192.000, 114.000], ["M9", 192.000, 118.000], ["M9", 192.000, 122.000], ["M9", 192.000, 126.000], ["M9", 202.000, 114.000], ["M9", 202.000, 118.000], ["M9", 202.000, 122.000], ["M9", 202.000, 126.000], ["M9", 192.000, 154.000], ["M9", 192.000, 158.000], ["M9", 192.000, 162.000], ["M9", 192.000, 166.000], ["M9", 202.000, 154.000], ["M9", 202.000, 158.000], ["M9", 202.000, 162.000], ["M9", 202.000, 166.000], ["M9", 192.000, 194.000], ["M9", 192.000, 198.000], ["M9", 192.000, 202.000], ["M9", 192.000, 206.000], ["M9", 202.000, 194.000], ["M9", 202.000, 198.000], ["M9", 202.000, 202.000], ["M9", 202.000, 206.000], ["M9", 192.000, 234.000], ["M9", 192.000, 238.000], ["M9", 192.000, 242.000], ["M9", 192.000, 246.000], ["M9", 202.000, 234.000], ["M9", 202.000, 238.000], ["M9", 202.000, 242.000], ["M9", 202.000, 246.000], ["M9", 192.000, 274.000], ["M9", 192.000, 278.000], ["M9", 192.000, 282.000], ["M9", 192.000, 286.000], ["M9", 202.000, 274.000], ["M9", 202.000, 278.000], ["M9", 202.000, 282.000], ["M9", 202.000, 286.000], ["M9", 192.000, 314.000], ["M9", 192.000, 318.000], ["M9", 192.000, 322.000], ["M9", 192.000, 326.000], ["M9", 202.000, 314.000], ["M9", 202.000, 318.000], ["M9", 202.000, 322.000], ["M9", 202.000, 326.000], ["M9", 192.000, 354.000], ["M9", 192.000, 358.000], ["M9", 192.000, 362.000], ["M9", 192.000, 366.000], ["M9", 202.000, 354.000], ["M9", 202.000, 358.000], ["M9", 202.000, 362.000], ["M9", 202.000, 366.000], ["M9", 192.000, 394.000], ["M9", 192.000, 398.000], ["M9", 192.000, 402.000], ["M9", 192.000, 406.000], ["M9", 202.000, 394.000], ["M9", 202.000, 398.000], ["M9", 202.000, 402.000], ["M9", 202.000, 406.000], ["M9", 192.000, 434.000], ["M9", 192.000, 438.000], ["M9", 192.000, 442.000], ["M9", 192.000, 446.000], ["M9", 202.000, 434.000], ["M9", 202.000, 438.000], ["M9", 202.000, 442.000], ["M9", 202.000, 446.000], ["M9", 192.000, 474.000], ["M9", 192.000, 478.000], ["M9", 192.000, 482.000], ["M9", 192.000, 486.000], ["M9", 202.000, 474.000], ["M9", 202.000, 478.000], ["M9", 202.000, 482.000], ["M9", 202.000, 486.000], ["M9", 192.000, 514.000], ["M9", 192.000, 518.000], ["M9", 192.000, 522.000], ["M9", 192.000, 526.000], ["M9", 202.000, 514.000], ["M9", 202.000, 518.000], ["M9", 202.000, 522.000], ["M9", 202.000, 526.000], ["M9", 192.000, 554.000], ["M9", 192.000, 558.000], ["M9", 192.000, 562.000], ["M9", 192.000, 566.000], ["M9", 202.000, 554.000], ["M9", 202.000, 558.000], ["M9", 202.000, 562.000], ["M9", 202.000, 566.000], ["M9", 192.000, 592.125], ["M9", 192.000, 592.375], ["M9", 192.000, 592.625], ["M9", 192.000, 592.875], ["M9", 202.000, 592.125], ["M9", 202.000, 592.375], ["M9", 202.000, 592.625], ["M9", 202.000, 592.875], ["M9", 232.000, 34.000], ["M9", 232.000, 38.000], ["M9", 232.000, 42.000], ["M9", 232.000, 46.000], ["M9", 242.000, 34.000], ["M9", 242.000, 38.000], ["M9", 242.000, 42.000], ["M9", 242.000, 46.000], ["M9", 232.000, 74.000], ["M9", 232.000, 78.000], ["M9", 232.000, 82.000], ["M9", 232.000, 86.000], ["M9", 242.000, 74.000], ["M9", 242.000, 78.000], ["M9", 242.000, 82.000], ["M9", 242.000, 86.000], ["M9", 232.000, 114.000], ["M9", 232.000, 118.000], ["M9", 232.000, 122.000], ["M9", 232.000, 126.000], ["M9", 242.000, 114.000], ["M9", 242.000, 118.000], ["M9", 242.000, 122.000], ["M9", 242.000, 126.000], ["M9", 232.000, 154.000], ["M9", 232.000, 158.000], ["M9", 232.000, 162.000], ["M9", 232.000, 166.000], ["M9", 242.000, 154.000], ["M9", 242.000, 158.000], ["M9", 242.000, 162.000], ["M9", 242.000, 166.000], ["M9", 232.000, 194.000], ["M9", 232.000, 198.000], ["M9", 232.000, 202.000], ["M9", 232.000, 206.000], ["M9", 242.000, 194.000], ["M9", 242.000, 198.000], ["M9", 242.000, 202.000], ["M9", 242.000, 206.000], ["M9", 232.000, 234.000], ["M9", 232.000, 238.000], ["M9", 232.000, 242.000], ["M9", 232.000, 246.000], ["M9", 242.000, 234.000], ["M9", 242.000, 238.000], ["M9", 242.000, 242.000], ["M9", 242.000, 246.000], ["M9", 232.000, 274.000], ["M9", 232.000, 278.000], ["M9", 232.000, 282.000], ["M9", 232.000, 286.000], ["M9", 242.000, 274.000], ["M9", 242.000, 278.000], ["M9", 242.000, 282.000], ["M9", 242.000, 286.000], ["M9", 232.000, 314.000], ["M9", 232.000, 318.000], ["M9", 232.000, 322.000], ["M9", 232.000, 326.000], ["M9", 242.000, 314.000], ["M9", 242.000, 318.000], ["M9", 242.000, 322.000], ["M9", 242.000, 326.000], ["M9", 232.000, 354.000], ["M9", 232.000, 358.000], ["M9", 232.000, 362.000], ["M9", 232.000, 366.000], ["M9", 242.000, 354.000], ["M9", 242.000, 358.000], ["M9", 242.000, 362.000], ["M9", 242.000, 366.000], ["M9", 232.000, 394.000], ["M9", 232.000, 398.000], ["M9", 232.000, 402.000], ["M9", 232.000, 406.000], ["M9", 242.000, 394.000], ["M9", 242.000, 398.000], ["M9", 242.000, 402.000], ["M9", 242.000, 406.000], ["M9", 232.000, 434.000], ["M9", 232.000, 438.000], ["M9", 232.000, 442.000], ["M9", 232.000, 446.000], ["M9", 242.000, 434.000], ["M9", 242.000, 438.000], ["M9", 242.000, 442.000], ["M9", 242.000, 446.000], ["M9", 232.000, 474.000], ["M9", 232.000, 478.000], ["M9", 232.000, 482.000], ["M9", 232.000, 486.000], ["M9", 242.000, 474.000], ["M9", 242.000, 478.000], ["M9", 242.000, 482.000], ["M9", 242.000, 486.000], ["M9", 232.000, 514.000], ["M9", 232.000, 518.000], ["M9", 232.000, 522.000], ["M9", 232.000, 526.000], ["M9", 242.000, 514.000], ["M9", 242.000, 518.000], ["M9", 242.000, 522.000], ["M9", 242.000, 526.000], ["M9", 232.000, 554.000], ["M9", 232.000, 558.000], ["M9", 232.000, 562.000], ["M9", 232.000, 566.000], ["M9", 242.000, 554.000], ["M9", 242.000, 558.000], ["M9", 242.000, 562.000], ["M9", 242.000, 566.000], ["M9", 232.000, 592.125], ["M9", 232.000, 592.375], ["M9", 232.000, 592.625], ["M9", 232.000, 592.875], ["M9", 242.000, 592.125], ["M9", 242.000, 592.375], ["M9", 242.000, 592.625], ["M9", 242.000, 592.875], ["M9", 272.000, 34.000], ["M9", 272.000, 38.000], ["M9", 272.000, 42.000], ["M9", 272.000, 46.000], ["M9", 282.000, 34.000], ["M9", 282.000, 38.000], ["M9", 282.000, 42.000], ["M9", 282.000, 46.000], ["M9", 272.000, 74.000], ["M9", 272.000, 78.000], ["M9", 272.000, 82.000], ["M9", 272.000, 86.000], ["M9", 282.000, 74.000], ["M9", 282.000, 78.000], ["M9", 282.000, 82.000], ["M9", 282.000, 86.000], ["M9", 272.000, 114.000], ["M9", 272.000, 118.000], ["M9", 272.000, 122.000], ["M9", 272.000, 126.000], ["M9", 282.000, 114.000], ["M9", 282.000, 118.000], ["M9", 282.000, 122.000], ["M9", 282.000, 126.000], ["M9", 272.000, 154.000], ["M9", 272.000, 158.000], ["M9", 272.000, 162.000], ["M9", 272.000, 166.000], ["M9", 282.000, 154.000], ["M9", 282.000, 158.000], ["M9", 282.000, 162.000], ["M9", 282.000, 166.000], ["M9", 272.000, 194.000], ["M9", 272.000, 198.000], ["M9", 272.000, 202.000], ["M9", 272.000, 206.000], ["M9", 282.000, 194.000], ["M9", 282.000, 198.000], ["M9", 282.000, 202.000], ["M9", 282.000, 206.000], ["M9", 272.000, 234.000], ["M9", 272.000, 238.000], ["M9", 272.000, 242.000], ["M9", 272.000, 246.000], ["M9", 282.000, 234.000], ["M9", 282.000, 238.000], ["M9", 282.000, 242.000], ["M9", 282.000, 246.000], ["M9", 272.000, 274.000], ["M9", 272.000, 278.000], ["M9", 272.000, 282.000], ["M9", 272.000, 286.000], ["M9", 282.000, 274.000], ["M9", 282.000, 278.000], ["M9", 282.000, 282.000], ["M9", 282.000, 286.000], ["M9", 272.000, 314.000], ["M9", 272.000, 318.000], ["M9", 272.000, 322.000], ["M9", 272.000, 326.000], ["M9", 282.000, 314.000], ["M9", 282.000, 318.000], ["M9", 282.000, 322.000], ["M9", 282.000, 326.000], ["M9", 272.000, 354.000], ["M9", 272.000, 358.000], ["M9", 272.000, 362.000], ["M9", 272.000, 366.000], ["M9", 282.000, 354.000], ["M9", 282.000, 358.000], ["M9", 282.000, 362.000], ["M9", 282.000, 366.000], ["M9", 272.000, 394.000], ["M9", 272.000, 398.000], ["M9", 272.000, 402.000], ["M9", 272.000, 406.000], ["M9", 282.000, 394.000], ["M9", 282.000, 398.000], ["M9", 282.000, 402.000], ["M9", 282.000, 406.000], ["M9", 272.000, 434.000], ["M9", 272.000, 438.000], ["M9", 272.000, 442.000], ["M9", 272.000, 446.000], ["M9", 282.000, 434.000], ["M9", 282.000, 438.000], ["M9", 282.000, 442.000], ["M9", 282.000, 446.000], ["M9", 272.000, 474.000], ["M9", 272.000, 478.000], ["M9", 272.000, 482.000], ["M9", 272.000, 486.000], ["M9", 282.000, 474.000], ["M9", 282.000, 478.000], ["M9", 282.000, 482.000], ["M9", 282.000, 486.000], ["M9", 272.000, 514.000], ["M9", 272.000, 518.000], ["M9", 272.000, 522.000], ["M9", 272.000, 526.000], ["M9", 282.000, 514.000], ["M9", 282.000, 518.000], ["M9", 282.000, 522.000], ["M9", 282.000, 526.000], ["M9", 272.000, 554.000], ["M9", 272.000, 558.000], ["M9", 272.000, 562.000], ["M9", 272.000, 566.000], ["M9", 282.000, 554.000], ["M9", 282.000, 558.000], ["M9", 282.000, 562.000], ["M9", 282.000, 566.000], ["M9", 272.000, 592.125], ["M9", 272.000, 592.375], ["M9", 272.000, 592.625], ["M9", 272.000, 592.875], ["M9", 282.000, 592.125], ["M9", 282.000, 592.375], ["M9", 282.000, 592.625], ["M9", 282.000, 592.875], ["M9", 312.000, 34.000], ["M9", 312.000, 38.000], ["M9", 312.000, 42.000], ["M9", 312.000, 46.000], ["M9", 322.000, 34.000], ["M9", 322.000, 38.000], ["M9", 322.000, 42.000], ["M9", 322.000, 46.000], ["M9", 312.000, 74.000], ["M9", 312.000, 78.000], ["M9", 312.000, 82.000], ["M9", 312.000, 86.000], ["M9", 322.000, 74.000], ["M9", 322.000, 78.000], ["M9", 322.000, 82.000], ["M9", 322.000, 86.000], ["M9", 312.000, 114.000], ["M9", 312.000, 118.000], ["M9", 312.000, 122.000], ["M9", 312.000, 126.000], ["M9", 322.000, 114.000], ["M9", 322.000, 118.000], ["M9", 322.000, 122.000], ["M9", 322.000, 126.000], ["M9", 312.000, 154.000], ["M9", 312.000, 158.000], ["M9", 312.000, 162.000], ["M9", 312.000, 166.000], ["M9", 322.000, 154.000], ["M9", 322.000, 158.000], ["M9", 322.000, 162.000], ["M9", 322.000, 166.000], ["M9", 312.000, 194.000], ["M9", 312.000, 198.000], ["M9", 312.000, 202.000], ["M9", 312.000, 206.000], ["M9", 322.000, 194.000], ["M9", 322.000, 198.000], ["M9", 322.000, 202.000], ["M9", 322.000, 206.000], ["M9", 312.000, 234.000], ["M9", 312.000, 238.000], ["M9", 312.000, 242.000], ["M9", 312.000, 246.000], ["M9", 322.000, 234.000], ["M9", 322.000, 238.000], ["M9", 322.000, 242.000], ["M9", 322.000, 246.000], ["M9", 312.000, 274.000], ["M9", 312.000, 278.000], ["M9", 312.000, 282.000], ["M9", 312.000, 286.000], ["M9", 322.000, 274.000], ["M9", 322.000, 278.000], ["M9", 322.000, 282.000], ["M9", 322.000, 286.000], ["M9", 312.000, 314.000], ["M9", 312.000, 318.000], ["M9", 312.000, 322.000], ["M9", 312.000, 326.000], ["M9", 322.000, 314.000], ["M9", 322.000, 318.000], ["M9", 322.000, 322.000], ["M9", 322.000, 326.000], ["M9", 312.000, 354.000], ["M9", 312.000, 358.000], ["M9", 312.000, 362.000], ["M9", 312.000, 366.000], ["M9", 322.000, 354.000], ["M9", 322.000, 358.000], ["M9", 322.000, 362.000], ["M9", 322.000, 366.000], ["M9", 312.000, 394.000], ["M9", 312.000, 398.000], ["M9", 312.000, 402.000], ["M9", 312.000, 406.000], ["M9", 322.000, 394.000], ["M9", 322.000, 398.000], ["M9", 322.000, 402.000], ["M9", 322.000, 406.000], ["M9", 312.000, 434.000], ["M9", 312.000, 438.000], ["M9", 312.000, 442.000], ["M9", 312.000, 446.000], ["M9", 322.000, 434.000], ["M9", 322.000, 438.000], ["M9", 322.000, 442.000], ["M9", 322.000, 446.000], ["M9", 312.000, 474.000], ["M9", 312.000, 478.000], ["M9", 312.000, 482.000], ["M9", 312.000, 486.000], ["M9", 322.000, 474.000], ["M9", 322.000, 478.000], ["M9", 322.000, 482.000], ["M9", 322.000, 486.000], ["M9", 312.000, 514.000], ["M9", 312.000, 518.000], ["M9", 312.000, 522.000], ["M9", 312.000, 526.000], ["M9", 322.000, 514.000], ["M9", 322.000, 518.000], ["M9", 322.000, 522.000], ["M9", 322.000, 526.000], ["M9", 312.000, 554.000], ["M9", 312.000, 558.000], ["M9", 312.000, 562.000], ["M9", 312.000, 566.000], ["M9", 322.000, 554.000], ["M9", 322.000, 558.000], ["M9", 322.000, 562.000], ["M9", 322.000, 566.000], ["M9", 312.000, 592.125], ["M9", 312.000, 592.375], ["M9", 312.000, 592.625], ["M9", 312.000, 592.875], ["M9", 322.000, 592.125], ["M9", 322.000, 592.375], ["M9", 322.000, 592.625], ["M9", 322.000, 592.875]]
