# Written by flow/bumps.py from the power grid: feed points on the M9 straps under the SoC's bumps, 50 um
# apart per rail and interleaved, three along each strap under a 16 um pad.
[power]
sources.VDD = [
    ["M9", 6.680, 18.000],
    ["M9", 6.680, 25.000],
    ["M9", 6.680, 32.000],
    ["M9", 6.680, 68.000],
    ["M9", 6.680, 75.000],
    ["M9", 6.680, 82.000],
    ["M9", 6.680, 118.000],
    ["M9", 6.680, 125.000],
    ["M9", 6.680, 132.000],
    ["M9", 6.680, 168.000],
    ["M9", 6.680, 175.000],
    ["M9", 6.680, 182.000],
    ["M9", 6.680, 218.000],
    ["M9", 6.680, 225.000],
    ["M9", 6.680, 232.000],
    ["M9", 6.680, 268.000],
    ["M9", 6.680, 275.000],
    ["M9", 6.680, 282.000],
    ["M9", 6.680, 318.000],
    ["M9", 6.680, 325.000],
    ["M9", 6.680, 332.000],
    ["M9", 48.680, 18.000],
    ["M9", 48.680, 25.000],
    ["M9", 48.680, 32.000],
    ["M9", 48.680, 68.000],
    ["M9", 48.680, 75.000],
    ["M9", 48.680, 82.000],
    ["M9", 48.680, 118.000],
    ["M9", 48.680, 125.000],
    ["M9", 48.680, 132.000],
    ["M9", 48.680, 168.000],
    ["M9", 48.680, 175.000],
    ["M9", 48.680, 182.000],
    ["M9", 48.680, 218.000],
    ["M9", 48.680, 225.000],
    ["M9", 48.680, 232.000],
    ["M9", 48.680, 268.000],
    ["M9", 48.680, 275.000],
    ["M9", 48.680, 282.000],
    ["M9", 48.680, 318.000],
    ["M9", 48.680, 325.000],
    ["M9", 48.680, 332.000],
    ["M9", 57.080, 18.000],
    ["M9", 57.080, 25.000],
    ["M9", 57.080, 32.000],
    ["M9", 57.080, 68.000],
    ["M9", 57.080, 75.000],
    ["M9", 57.080, 82.000],
    ["M9", 57.080, 118.000],
    ["M9", 57.080, 125.000],
    ["M9", 57.080, 132.000],
    ["M9", 57.080, 168.000],
    ["M9", 57.080, 175.000],
    ["M9", 57.080, 182.000],
    ["M9", 57.080, 218.000],
    ["M9", 57.080, 225.000],
    ["M9", 57.080, 232.000],
    ["M9", 57.080, 268.000],
    ["M9", 57.080, 275.000],
    ["M9", 57.080, 282.000],
    ["M9", 57.080, 318.000],
    ["M9", 57.080, 325.000],
    ["M9", 57.080, 332.000],
    ["M9", 99.080, 18.000],
    ["M9", 99.080, 25.000],
    ["M9", 99.080, 32.000],
    ["M9", 99.080, 68.000],
    ["M9", 99.080, 75.000],
    ["M9", 99.080, 82.000],
    ["M9", 99.080, 118.000],
    ["M9", 99.080, 125.000],
    ["M9", 99.080, 132.000],
    ["M9", 99.080, 168.000],
    ["M9", 99.080, 175.000],
    ["M9", 99.080, 182.000],
    ["M9", 99.080, 218.000],
    ["M9", 99.080, 225.000],
    ["M9", 99.080, 232.000],
    ["M9", 99.080, 268.000],
    ["M9", 99.080, 275.000],
    ["M9", 99.080, 282.000],
    ["M9", 99.080, 318.000],
    ["M9", 99.080, 325.000],
    ["M9", 99.080, 332.000],
    ["M9", 107.480, 18.000],
    ["M9", 107.480, 25.000],
    ["M9", 107.480, 32.000],
    ["M9", 107.480, 68.000],
    ["M9", 107.480, 75.000],
    ["M9", 107.480, 82.000],
    ["M9", 107.480, 118.000],
    ["M9", 107.480, 125.000],
    ["M9", 107.480, 132.000],
    ["M9", 107.480, 168.000],
    ["M9", 107.480, 175.000],
    ["M9", 107.480, 182.000],
    ["M9", 107.480, 218.000],
    ["M9", 107.480, 225.000],
    ["M9", 107.480, 232.000],
    ["M9", 107.480, 268.000],
    ["M9", 107.480, 275.000],
    ["M9", 107.480, 282.000],
    ["M9", 107.480, 318.000],
    ["M9", 107.480, 325.000],
    ["M9", 107.480, 332.000],
    ["M9", 149.480, 18.000],
    ["M9", 149.480, 25.000],
    ["M9", 149.480, 32.000],
    ["M9", 149.480, 68.000],
    ["M9", 149.480, 75.000],
    ["M9", 149.480, 82.000],
    ["M9", 149.480, 118.000],
    ["M9", 149.480, 125.000],
    ["M9", 149.480, 132.000],
    ["M9", 149.480, 168.000],
    ["M9", 149.480, 175.000],
    ["M9", 149.480, 182.000],
    ["M9", 149.480, 218.000],
    ["M9", 149.480, 225.000],
    ["M9", 149.480, 232.000],
    ["M9", 149.480, 268.000],
    ["M9", 149.480, 275.000],
    ["M9", 149.480, 282.000],
    ["M9", 149.480, 318.000],
    ["M9", 149.480, 325.000],
    ["M9", 149.480, 332.000],
    ["M9", 157.880, 18.000],
    ["M9", 157.880, 25.000],
    ["M9", 157.880, 32.000],
    ["M9", 157.880, 68.000],
    ["M9", 157.880, 75.000],
    ["M9", 157.880, 82.000],
    ["M9", 157.880, 118.000],
    ["M9", 157.880, 125.000],
    ["M9", 157.880, 132.000],
    ["M9", 157.880, 168.000],
    ["M9", 157.880, 175.000],
    ["M9", 157.880, 182.000],
    ["M9", 157.880, 218.000],
    ["M9", 157.880, 225.000],
    ["M9", 157.880, 232.000],
    ["M9", 157.880, 268.000],
    ["M9", 157.880, 275.000],
    ["M9", 157.880, 282.000],
    ["M9", 157.880, 318.000],
    ["M9", 157.880, 325.000],
    ["M9", 157.880, 332.000],
    ["M9", 199.880, 18.000],
    ["M9", 199.880, 25.000],
    ["M9", 199.880, 32.000],
    ["M9", 199.880, 68.000],
    ["M9", 199.880, 75.000],
    ["M9", 199.880, 82.000],
    ["M9", 199.880, 118.000],
    ["M9", 199.880, 125.000],
    ["M9", 199.880, 132.000],
    ["M9", 199.880, 168.000],
    ["M9", 208.280, 18.000],
    ["M9", 208.280, 25.000],
    ["M9", 208.280, 32.000],
    ["M9", 208.280, 68.000],
    ["M9", 208.280, 75.000],
    ["M9", 208.280, 82.000],
    ["M9", 208.280, 118.000],
    ["M9", 208.280, 125.000],
    ["M9", 208.280, 132.000],
    ["M9", 208.280, 168.000],
    ["M9", 250.280, 18.000],
    ["M9", 250.280, 25.000],
    ["M9", 250.280, 32.000],
    ["M9", 250.280, 68.000],
    ["M9", 250.280, 75.000],
    ["M9", 250.280, 82.000],
    ["M9", 250.280, 118.000],
    ["M9", 250.280, 125.000],
    ["M9", 250.280, 132.000],
    ["M9", 250.280, 168.000],
    ["M9", 258.680, 18.000],
    ["M9", 258.680, 25.000],
    ["M9", 258.680, 32.000],
    ["M9", 258.680, 68.000],
    ["M9", 258.680, 75.000],
    ["M9", 258.680, 82.000],
    ["M9", 258.680, 118.000],
    ["M9", 258.680, 125.000],
    ["M9", 258.680, 132.000],
    ["M9", 258.680, 168.000],
    ["M9", 300.680, 18.000],
    ["M9", 300.680, 25.000],
    ["M9", 300.680, 32.000],
    ["M9", 300.680, 68.000],
    ["M9", 300.680, 75.000],
    ["M9", 300.680, 82.000],
    ["M9", 300.680, 118.000],
    ["M9", 300.680, 125.000],
    ["M9", 300.680, 132.000],
    ["M9", 300.680, 168.000],
    ["M9", 309.080, 18.000],
    ["M9", 309.080, 25.000],
    ["M9", 309.080, 32.000],
    ["M9", 309.080, 68.000],
    ["M9", 309.080, 75.000],
    ["M9", 309.080, 82.000],
    ["M9", 309.080, 118.000],
    ["M9", 309.080, 125.000],
    ["M9", 309.080, 132.000],
    ["M9", 309.080, 168.000],
]
sources.VSS = [
    ["M9", 28.280, 43.000],
    ["M9", 28.280, 50.000],
    ["M9", 28.280, 57.000],
    ["M9", 28.280, 93.000],
    ["M9", 28.280, 100.000],
    ["M9", 28.280, 107.000],
    ["M9", 28.280, 143.000],
    ["M9", 28.280, 150.000],
    ["M9", 28.280, 157.000],
    ["M9", 28.280, 193.000],
    ["M9", 28.280, 200.000],
    ["M9", 28.280, 207.000],
    ["M9", 28.280, 243.000],
    ["M9", 28.280, 250.000],
    ["M9", 28.280, 257.000],
    ["M9", 28.280, 293.000],
    ["M9", 28.280, 300.000],
    ["M9", 28.280, 307.000],
    ["M9", 70.280, 43.000],
    ["M9", 70.280, 50.000],
    ["M9", 70.280, 57.000],
    ["M9", 70.280, 93.000],
    ["M9", 70.280, 100.000],
    ["M9", 70.280, 107.000],
    ["M9", 70.280, 143.000],
    ["M9", 70.280, 150.000],
    ["M9", 70.280, 157.000],
    ["M9", 70.280, 193.000],
    ["M9", 70.280, 200.000],
    ["M9", 70.280, 207.000],
    ["M9", 70.280, 243.000],
    ["M9", 70.280, 250.000],
    ["M9", 70.280, 257.000],
    ["M9", 70.280, 293.000],
    ["M9", 70.280, 300.000],
    ["M9", 70.280, 307.000],
    ["M9", 78.680, 43.000],
    ["M9", 78.680, 50.000],
    ["M9", 78.680, 57.000],
    ["M9", 78.680, 93.000],
    ["M9", 78.680, 100.000],
    ["M9", 78.680, 107.000],
    ["M9", 78.680, 143.000],
    ["M9", 78.680, 150.000],
    ["M9", 78.680, 157.000],
    ["M9", 78.680, 193.000],
    ["M9", 78.680, 200.000],
    ["M9", 78.680, 207.000],
    ["M9", 78.680, 243.000],
    ["M9", 78.680, 250.000],
    ["M9", 78.680, 257.000],
    ["M9", 78.680, 293.000],
    ["M9", 78.680, 300.000],
    ["M9", 78.680, 307.000],
    ["M9", 120.680, 43.000],
    ["M9", 120.680, 50.000],
    ["M9", 120.680, 57.000],
    ["M9", 120.680, 93.000],
    ["M9", 120.680, 100.000],
    ["M9", 120.680, 107.000],
    ["M9", 120.680, 143.000],
    ["M9", 120.680, 150.000],
    ["M9", 120.680, 157.000],
    ["M9", 120.680, 193.000],
    ["M9", 120.680, 200.000],
    ["M9", 120.680, 207.000],
    ["M9", 120.680, 243.000],
    ["M9", 120.680, 250.000],
    ["M9", 120.680, 257.000],
    ["M9", 120.680, 293.000],
    ["M9", 120.680, 300.000],
    ["M9", 120.680, 307.000],
    ["M9", 129.080, 43.000],
    ["M9", 129.080, 50.000],
    ["M9", 129.080, 57.000],
    ["M9", 129.080, 93.000],
    ["M9", 129.080, 100.000],
    ["M9", 129.080, 107.000],
    ["M9", 129.080, 143.000],
    ["M9", 129.080, 150.000],
    ["M9", 129.080, 157.000],
    ["M9", 129.080, 193.000],
    ["M9", 129.080, 200.000],
    ["M9", 129.080, 207.000],
    ["M9", 129.080, 243.000],
    ["M9", 129.080, 250.000],
    ["M9", 129.080, 257.000],
    ["M9", 129.080, 293.000],
    ["M9", 129.080, 300.000],
    ["M9", 129.080, 307.000],
    ["M9", 171.080, 43.000],
    ["M9", 171.080, 50.000],
    ["M9", 171.080, 57.000],
    ["M9", 171.080, 93.000],
    ["M9", 171.080, 100.000],
    ["M9", 171.080, 107.000],
    ["M9", 171.080, 143.000],
    ["M9", 171.080, 150.000],
    ["M9", 171.080, 157.000],
    ["M9", 179.480, 43.000],
    ["M9", 179.480, 50.000],
    ["M9", 179.480, 57.000],
    ["M9", 179.480, 93.000],
    ["M9", 179.480, 100.000],
    ["M9", 179.480, 107.000],
    ["M9", 179.480, 143.000],
    ["M9", 179.480, 150.000],
    ["M9", 179.480, 157.000],
    ["M9", 221.480, 43.000],
    ["M9", 221.480, 50.000],
    ["M9", 221.480, 57.000],
    ["M9", 221.480, 93.000],
    ["M9", 221.480, 100.000],
    ["M9", 221.480, 107.000],
    ["M9", 221.480, 143.000],
    ["M9", 221.480, 150.000],
    ["M9", 221.480, 157.000],
    ["M9", 229.880, 43.000],
    ["M9", 229.880, 50.000],
    ["M9", 229.880, 57.000],
    ["M9", 229.880, 93.000],
    ["M9", 229.880, 100.000],
    ["M9", 229.880, 107.000],
    ["M9", 229.880, 143.000],
    ["M9", 229.880, 150.000],
    ["M9", 229.880, 157.000],
    ["M9", 271.880, 43.000],
    ["M9", 271.880, 50.000],
    ["M9", 271.880, 57.000],
    ["M9", 271.880, 93.000],
    ["M9", 271.880, 100.000],
    ["M9", 271.880, 107.000],
    ["M9", 271.880, 143.000],
    ["M9", 271.880, 150.000],
    ["M9", 271.880, 157.000],
    ["M9", 280.280, 43.000],
    ["M9", 280.280, 50.000],
    ["M9", 280.280, 57.000],
    ["M9", 280.280, 93.000],
    ["M9", 280.280, 100.000],
    ["M9", 280.280, 107.000],
    ["M9", 280.280, 143.000],
    ["M9", 280.280, 150.000],
    ["M9", 280.280, 157.000],
    ["M9", 322.280, 43.000],
    ["M9", 322.280, 50.000],
    ["M9", 322.280, 57.000],
    ["M9", 322.280, 93.000],
    ["M9", 322.280, 100.000],
    ["M9", 322.280, 107.000],
    ["M9", 322.280, 143.000],
    ["M9", 322.280, 150.000],
    ["M9", 322.280, 157.000],
    ["M9", 330.680, 43.000],
    ["M9", 330.680, 50.000],
    ["M9", 330.680, 57.000],
    ["M9", 330.680, 93.000],
    ["M9", 330.680, 100.000],
    ["M9", 330.680, 107.000],
    ["M9", 330.680, 143.000],
    ["M9", 330.680, 150.000],
    ["M9", 330.680, 157.000],
]
