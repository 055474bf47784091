# written by flow/fte_top/pdn.tcl, the power grid stage of the top
[power]
sources.VDD = [["M9", 62.480, 8.305], ["M9", 62.480, 16.305], ["M9", 51.680, 8.305], ["M9", 51.680, 16.305], ["M9", 62.480, 50.305], ["M9", 62.480, 58.305], ["M9", 62.480, 66.305], ["M9", 51.680, 50.305], ["M9", 51.680, 58.305], ["M9", 51.680, 66.305], ["M9", 62.480, 100.305], ["M9", 62.480, 108.305], ["M9", 62.480, 116.305], ["M9", 51.680, 100.305], ["M9", 51.680, 108.305], ["M9", 51.680, 116.305], ["M9", 62.480, 150.305], ["M9", 62.480, 158.305], ["M9", 62.480, 166.305], ["M9", 51.680, 150.305], ["M9", 51.680, 158.305], ["M9", 51.680, 166.305], ["M9", 62.480, 200.305], ["M9", 62.480, 208.305], ["M9", 62.480, 216.305], ["M9", 51.680, 200.305], ["M9", 51.680, 208.305], ["M9", 51.680, 216.305], ["M9", 62.480, 250.305], ["M9", 62.480, 258.305], ["M9", 62.480, 266.305], ["M9", 51.680, 250.305], ["M9", 51.680, 258.305], ["M9", 51.680, 266.305], ["M9", 62.480, 300.305], ["M9", 62.480, 308.305], ["M9", 62.480, 316.305], ["M9", 51.680, 300.305], ["M9", 51.680, 308.305], ["M9", 51.680, 316.305], ["M9", 62.480, 350.305], ["M9", 62.480, 358.305], ["M9", 62.480, 366.305], ["M9", 51.680, 350.305], ["M9", 51.680, 358.305], ["M9", 51.680, 366.305], ["M9", 62.480, 400.305], ["M9", 62.480, 408.305], ["M9", 51.680, 400.305], ["M9", 51.680, 408.305], ["M9", 105.680, 8.305], ["M9", 105.680, 16.305], ["M9", 105.680, 50.305], ["M9", 105.680, 58.305], ["M9", 105.680, 66.305], ["M9", 105.680, 100.305], ["M9", 105.680, 108.305], ["M9", 105.680, 116.305], ["M9", 105.680, 150.305], ["M9", 105.680, 158.305], ["M9", 105.680, 166.305], ["M9", 105.680, 200.305], ["M9", 105.680, 208.305], ["M9", 105.680, 216.305], ["M9", 105.680, 250.305], ["M9", 105.680, 258.305], ["M9", 105.680, 266.305], ["M9", 105.680, 300.305], ["M9", 105.680, 308.305], ["M9", 105.680, 316.305], ["M9", 105.680, 350.305], ["M9", 105.680, 358.305], ["M9", 105.680, 366.305], ["M9", 105.680, 400.305], ["M9", 105.680, 408.305], ["M9", 159.680, 8.305], ["M9", 159.680, 16.305], ["M9", 148.880, 8.305], ["M9", 148.880, 16.305], ["M9", 159.680, 50.305], ["M9", 159.680, 58.305], ["M9", 159.680, 66.305], ["M9", 148.880, 50.305], ["M9", 148.880, 58.305], ["M9", 148.880, 66.305], ["M9", 159.680, 100.305], ["M9", 159.680, 108.305], ["M9", 159.680, 116.305], ["M9", 148.880, 100.305], ["M9", 148.880, 108.305], ["M9", 148.880, 116.305], ["M9", 159.680, 150.305], ["M9", 159.680, 158.305], ["M9", 159.680, 166.305], ["M9", 148.880, 150.305], ["M9", 148.880, 158.305], ["M9", 148.880, 166.305], ["M9", 159.680, 200.305], ["M9", 159.680, 208.305], ["M9", 159.680, 216.305], ["M9", 148.880, 200.305], ["M9", 148.880, 208.305], ["M9", 148.880, 216.305], ["M9", 159.680, 250.305], ["M9", 159.680, 258.305], ["M9", 159.680, 266.305], ["M9", 148.880, 250.305], ["M9", 148.880, 258.305], ["M9", 148.880, 266.305], ["M9", 159.680, 300.305], ["M9", 159.680, 308.305], ["M9", 159.680, 316.305], ["M9", 148.880, 300.305], ["M9", 148.880, 308.305], ["M9", 148.880, 316.305], ["M9", 159.680, 350.305], ["M9", 159.680, 358.305], ["M9", 159.680, 366.305], ["M9", 148.880, 350.305], ["M9", 148.880, 358.305], ["M9", 148.880, 366.305], ["M9", 159.680, 400.305], ["M9", 159.680, 408.305], ["M9", 148.880, 400.305], ["M9", 148.880, 408.305]]
sources.VSS = [["M9", 35.480, 25.305], ["M9", 35.480, 33.305], ["M9", 35.480, 41.305], ["M9", 24.680, 25.305], ["M9", 24.680, 33.305], ["M9", 24.680, 41.305], ["M9", 35.480, 75.305], ["M9", 35.480, 83.305], ["M9", 35.480, 91.305], ["M9", 24.680, 75.305], ["M9", 24.680, 83.305], ["M9", 24.680, 91.305], ["M9", 35.480, 125.305], ["M9", 35.480, 133.305], ["M9", 35.480, 141.305], ["M9", 24.680, 125.305], ["M9", 24.680, 133.305], ["M9", 24.680, 141.305], ["M9", 35.480, 175.305], ["M9", 35.480, 183.305], ["M9", 35.480, 191.305], ["M9", 24.680, 175.305], ["M9", 24.680, 183.305], ["M9", 24.680, 191.305], ["M9", 35.480, 225.305], ["M9", 35.480, 233.305], ["M9", 35.480, 241.305], ["M9", 24.680, 225.305], ["M9", 24.680, 233.305], ["M9", 24.680, 241.305], ["M9", 35.480, 275.305], ["M9", 35.480, 283.305], ["M9", 35.480, 291.305], ["M9", 24.680, 275.305], ["M9", 24.680, 283.305], ["M9", 24.680, 291.305], ["M9", 35.480, 325.305], ["M9", 35.480, 333.305], ["M9", 35.480, 341.305], ["M9", 24.680, 325.305], ["M9", 24.680, 333.305], ["M9", 24.680, 341.305], ["M9", 35.480, 375.305], ["M9", 35.480, 383.305], ["M9", 35.480, 391.305], ["M9", 24.680, 375.305], ["M9", 24.680, 383.305], ["M9", 24.680, 391.305], ["M9", 78.680, 25.305], ["M9", 78.680, 33.305], ["M9", 78.680, 41.305], ["M9", 78.680, 75.305], ["M9", 78.680, 83.305], ["M9", 78.680, 91.305], ["M9", 78.680, 125.305], ["M9", 78.680, 133.305], ["M9", 78.680, 141.305], ["M9", 78.680, 175.305], ["M9", 78.680, 183.305], ["M9", 78.680, 191.305], ["M9", 78.680, 225.305], ["M9", 78.680, 233.305], ["M9", 78.680, 241.305], ["M9", 78.680, 275.305], ["M9", 78.680, 283.305], ["M9", 78.680, 291.305], ["M9", 78.680, 325.305], ["M9", 78.680, 333.305], ["M9", 78.680, 341.305], ["M9", 78.680, 375.305], ["M9", 78.680, 383.305], ["M9", 78.680, 391.305], ["M9", 132.680, 25.305], ["M9", 132.680, 33.305], ["M9", 132.680, 41.305], ["M9", 132.680, 75.305], ["M9", 132.680, 83.305], ["M9", 132.680, 91.305], ["M9", 132.680, 125.305], ["M9", 132.680, 133.305], ["M9", 132.680, 141.305], ["M9", 132.680, 175.305], ["M9", 132.680, 183.305], ["M9", 132.680, 191.305], ["M9", 132.680, 225.305], ["M9", 132.680, 233.305], ["M9", 132.680, 241.305], ["M9", 132.680, 275.305], ["M9", 132.680, 283.305], ["M9", 132.680, 291.305], ["M9", 132.680, 325.305], ["M9", 132.680, 333.305], ["M9", 132.680, 341.305], ["M9", 132.680, 375.305], ["M9", 132.680, 383.305], ["M9", 132.680, 391.305], ["M9", 186.680, 25.305], ["M9", 186.680, 33.305], ["M9", 186.680, 41.305], ["M9", 175.880, 25.305], ["M9", 175.880, 33.305], ["M9", 175.880, 41.305], ["M9", 186.680, 75.305], ["M9", 186.680, 83.305], ["M9", 186.680, 91.305], ["M9", 175.880, 75.305], ["M9", 175.880, 83.305], ["M9", 175.880, 91.305], ["M9", 186.680, 125.305], ["M9", 186.680, 133.305], ["M9", 186.680, 141.305], ["M9", 175.880, 125.305], ["M9", 175.880, 133.305], ["M9", 175.880, 141.305], ["M9", 186.680, 175.305], ["M9", 186.680, 183.305], ["M9", 186.680, 191.305], ["M9", 175.880, 175.305], ["M9", 175.880, 183.305], ["M9", 175.880, 191.305], ["M9", 186.680, 225.305], ["M9", 186.680, 233.305], ["M9", 186.680, 241.305], ["M9", 175.880, 225.305], ["M9", 175.880, 233.305], ["M9", 175.880, 241.305], ["M9", 186.680, 275.305], ["M9", 186.680, 283.305], ["M9", 186.680, 291.305], ["M9", 175.880, 275.305], ["M9", 175.880, 283.305], ["M9", 175.880, 291.305], ["M9", 186.680, 325.305], ["M9", 186.680, 333.305], ["M9", 186.680, 341.305], ["M9", 175.880, 325.305], ["M9", 175.880, 333.305], ["M9", 175.880, 341.305], ["M9", 186.680, 375.305], ["M9", 186.680, 383.305], ["M9", 186.680, 391.305], ["M9", 175.880, 375.305], ["M9", 175.880, 383.305], ["M9", 175.880, 391.305]]
