# written by flow/fte_top/pdn.tcl, the power grid stage of the top
[power]
sources.VDD = [["M9", 62.480, 2.060], ["M9", 62.480, 10.060], ["M9", 62.480, 18.060], ["M9", 51.680, 2.060], ["M9", 51.680, 10.060], ["M9", 51.680, 18.060], ["M9", 62.480, 52.060], ["M9", 62.480, 60.060], ["M9", 62.480, 68.060], ["M9", 51.680, 52.060], ["M9", 51.680, 60.060], ["M9", 51.680, 68.060], ["M9", 62.480, 102.060], ["M9", 62.480, 110.060], ["M9", 62.480, 118.060], ["M9", 51.680, 102.060], ["M9", 51.680, 110.060], ["M9", 51.680, 118.060], ["M9", 62.480, 152.060], ["M9", 62.480, 160.060], ["M9", 62.480, 168.060], ["M9", 51.680, 152.060], ["M9", 51.680, 160.060], ["M9", 51.680, 168.060], ["M9", 62.480, 202.060], ["M9", 62.480, 210.060], ["M9", 62.480, 218.060], ["M9", 51.680, 202.060], ["M9", 51.680, 210.060], ["M9", 51.680, 218.060], ["M9", 62.480, 252.060], ["M9", 62.480, 260.060], ["M9", 62.480, 268.060], ["M9", 51.680, 252.060], ["M9", 51.680, 260.060], ["M9", 51.680, 268.060], ["M9", 62.480, 302.060], ["M9", 62.480, 310.060], ["M9", 62.480, 318.060], ["M9", 51.680, 302.060], ["M9", 51.680, 310.060], ["M9", 51.680, 318.060], ["M9", 62.480, 352.060], ["M9", 62.480, 360.060], ["M9", 62.480, 368.060], ["M9", 51.680, 352.060], ["M9", 51.680, 360.060], ["M9", 51.680, 368.060], ["M9", 62.480, 402.060], ["M9", 62.480, 410.060], ["M9", 62.480, 418.060], ["M9", 51.680, 402.060], ["M9", 51.680, 410.060], ["M9", 51.680, 418.060], ["M9", 105.680, 2.060], ["M9", 105.680, 10.060], ["M9", 105.680, 18.060], ["M9", 105.680, 52.060], ["M9", 105.680, 60.060], ["M9", 105.680, 68.060], ["M9", 105.680, 102.060], ["M9", 105.680, 110.060], ["M9", 105.680, 118.060], ["M9", 105.680, 152.060], ["M9", 105.680, 160.060], ["M9", 105.680, 168.060], ["M9", 105.680, 202.060], ["M9", 105.680, 210.060], ["M9", 105.680, 218.060], ["M9", 105.680, 252.060], ["M9", 105.680, 260.060], ["M9", 105.680, 268.060], ["M9", 105.680, 302.060], ["M9", 105.680, 310.060], ["M9", 105.680, 318.060], ["M9", 105.680, 352.060], ["M9", 105.680, 360.060], ["M9", 105.680, 368.060], ["M9", 105.680, 402.060], ["M9", 105.680, 410.060], ["M9", 105.680, 418.060], ["M9", 159.680, 2.060], ["M9", 159.680, 10.060], ["M9", 159.680, 18.060], ["M9", 159.680, 52.060], ["M9", 159.680, 60.060], ["M9", 159.680, 68.060], ["M9", 159.680, 102.060], ["M9", 159.680, 110.060], ["M9", 159.680, 118.060], ["M9", 159.680, 152.060], ["M9", 159.680, 160.060], ["M9", 159.680, 168.060], ["M9", 159.680, 202.060], ["M9", 159.680, 210.060], ["M9", 159.680, 218.060], ["M9", 159.680, 252.060], ["M9", 159.680, 260.060], ["M9", 159.680, 268.060], ["M9", 159.680, 302.060], ["M9", 159.680, 310.060], ["M9", 159.680, 318.060], ["M9", 159.680, 352.060], ["M9", 159.680, 360.060], ["M9", 159.680, 368.060], ["M9", 159.680, 402.060], ["M9", 159.680, 410.060], ["M9", 159.680, 418.060]]
sources.VSS = [["M9", 35.480, 27.060], ["M9", 35.480, 35.060], ["M9", 35.480, 43.060], ["M9", 24.680, 27.060], ["M9", 24.680, 35.060], ["M9", 24.680, 43.060], ["M9", 35.480, 77.060], ["M9", 35.480, 85.060], ["M9", 35.480, 93.060], ["M9", 24.680, 77.060], ["M9", 24.680, 85.060], ["M9", 24.680, 93.060], ["M9", 35.480, 127.060], ["M9", 35.480, 135.060], ["M9", 35.480, 143.060], ["M9", 24.680, 127.060], ["M9", 24.680, 135.060], ["M9", 24.680, 143.060], ["M9", 35.480, 177.060], ["M9", 35.480, 185.060], ["M9", 35.480, 193.060], ["M9", 24.680, 177.060], ["M9", 24.680, 185.060], ["M9", 24.680, 193.060], ["M9", 35.480, 227.060], ["M9", 35.480, 235.060], ["M9", 35.480, 243.060], ["M9", 24.680, 227.060], ["M9", 24.680, 235.060], ["M9", 24.680, 243.060], ["M9", 35.480, 277.060], ["M9", 35.480, 285.060], ["M9", 35.480, 293.060], ["M9", 24.680, 277.060], ["M9", 24.680, 285.060], ["M9", 24.680, 293.060], ["M9", 35.480, 327.060], ["M9", 35.480, 335.060], ["M9", 35.480, 343.060], ["M9", 24.680, 327.060], ["M9", 24.680, 335.060], ["M9", 24.680, 343.060], ["M9", 35.480, 377.060], ["M9", 35.480, 385.060], ["M9", 35.480, 393.060], ["M9", 24.680, 377.060], ["M9", 24.680, 385.060], ["M9", 24.680, 393.060], ["M9", 89.480, 27.060], ["M9", 89.480, 35.060], ["M9", 89.480, 43.060], ["M9", 78.680, 27.060], ["M9", 78.680, 35.060], ["M9", 78.680, 43.060], ["M9", 89.480, 77.060], ["M9", 89.480, 85.060], ["M9", 89.480, 93.060], ["M9", 78.680, 77.060], ["M9", 78.680, 85.060], ["M9", 78.680, 93.060], ["M9", 89.480, 127.060], ["M9", 89.480, 135.060], ["M9", 89.480, 143.060], ["M9", 78.680, 127.060], ["M9", 78.680, 135.060], ["M9", 78.680, 143.060], ["M9", 89.480, 177.060], ["M9", 89.480, 185.060], ["M9", 89.480, 193.060], ["M9", 78.680, 177.060], ["M9", 78.680, 185.060], ["M9", 78.680, 193.060], ["M9", 89.480, 227.060], ["M9", 89.480, 235.060], ["M9", 89.480, 243.060], ["M9", 78.680, 227.060], ["M9", 78.680, 235.060], ["M9", 78.680, 243.060], ["M9", 89.480, 277.060], ["M9", 89.480, 285.060], ["M9", 89.480, 293.060], ["M9", 78.680, 277.060], ["M9", 78.680, 285.060], ["M9", 78.680, 293.060], ["M9", 89.480, 327.060], ["M9", 89.480, 335.060], ["M9", 89.480, 343.060], ["M9", 78.680, 327.060], ["M9", 78.680, 335.060], ["M9", 78.680, 343.060], ["M9", 89.480, 377.060], ["M9", 89.480, 385.060], ["M9", 89.480, 393.060], ["M9", 78.680, 377.060], ["M9", 78.680, 385.060], ["M9", 78.680, 393.060], ["M9", 132.680, 27.060], ["M9", 132.680, 35.060], ["M9", 132.680, 43.060], ["M9", 132.680, 77.060], ["M9", 132.680, 85.060], ["M9", 132.680, 93.060], ["M9", 132.680, 127.060], ["M9", 132.680, 135.060], ["M9", 132.680, 143.060], ["M9", 132.680, 177.060], ["M9", 132.680, 185.060], ["M9", 132.680, 193.060], ["M9", 132.680, 227.060], ["M9", 132.680, 235.060], ["M9", 132.680, 243.060], ["M9", 132.680, 277.060], ["M9", 132.680, 285.060], ["M9", 132.680, 293.060], ["M9", 132.680, 327.060], ["M9", 132.680, 335.060], ["M9", 132.680, 343.060], ["M9", 132.680, 377.060], ["M9", 132.680, 385.060], ["M9", 132.680, 393.060], ["M9", 186.680, 27.060], ["M9", 186.680, 35.060], ["M9", 186.680, 43.060], ["M9", 175.880, 27.060], ["M9", 175.880, 35.060], ["M9", 175.880, 43.060], ["M9", 186.680, 77.060], ["M9", 186.680, 85.060], ["M9", 186.680, 93.060], ["M9", 175.880, 77.060], ["M9", 175.880, 85.060], ["M9", 175.880, 93.060], ["M9", 186.680, 127.060], ["M9", 186.680, 135.060], ["M9", 186.680, 143.060], ["M9", 175.880, 127.060], ["M9", 175.880, 135.060], ["M9", 175.880, 143.060], ["M9", 186.680, 177.060], ["M9", 186.680, 185.060], ["M9", 186.680, 193.060], ["M9", 175.880, 177.060], ["M9", 175.880, 185.060], ["M9", 175.880, 193.060], ["M9", 186.680, 227.060], ["M9", 186.680, 235.060], ["M9", 186.680, 243.060], ["M9", 175.880, 227.060], ["M9", 175.880, 235.060], ["M9", 175.880, 243.060], ["M9", 186.680, 277.060], ["M9", 186.680, 285.060], ["M9", 186.680, 293.060], ["M9", 175.880, 277.060], ["M9", 175.880, 285.060], ["M9", 175.880, 293.060], ["M9", 186.680, 327.060], ["M9", 186.680, 335.060], ["M9", 186.680, 343.060], ["M9", 175.880, 327.060], ["M9", 175.880, 335.060], ["M9", 175.880, 343.060], ["M9", 186.680, 377.060], ["M9", 186.680, 385.060], ["M9", 186.680, 393.060], ["M9", 175.880, 377.060], ["M9", 175.880, 385.060], ["M9", 175.880, 393.060]]
