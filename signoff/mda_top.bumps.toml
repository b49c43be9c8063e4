# feed points at the bumps, copied by `make bumps` from the floorplan's bump plan (flow/mda_top/pdn.tcl)
[power]
sources.VDD = [["M9", 17.000, 20.000], ["M9", 27.000, 20.000], ["M9", 17.000, 60.000], ["M9", 27.000, 60.000], ["M9", 17.000, 100.000], ["M9", 27.000, 100.000], ["M9", 17.000, 140.000], ["M9", 27.000, 140.000], ["M9", 17.000, 180.000], ["M9", 27.000, 180.000], ["M9", 17.000, 220.000], ["M9", 27.000, 220.000], ["M9", 17.000, 260.000], ["M9", 27.000, 260.000], ["M9", 17.000, 300.000], ["M9", 27.000, 300.000], ["M9", 17.000, 340.000], ["M9", 27.000, 340.000], ["M9", 17.000, 380.000], ["M9", 27.000, 380.000], ["M9", 17.000, 420.000], ["M9", 27.000, 420.000], ["M9", 17.000, 460.000], ["M9", 27.000, 460.000], ["M9", 17.000, 500.000], ["M9", 27.000, 500.000], ["M9", 17.000, 540.000], ["M9", 27.000, 540.000], ["M9", 17.000, 580.000], ["M9", 27.000, 580.000], ["M9", 57.000, 20.000], ["M9", 67.000, 20.000], ["M9", 57.000, 60.000], ["M9", 67.000, 60.000], ["M9", 57.000, 100.000], ["M9", 67.000, 100.000], ["M9", 57.000, 140.000], ["M9", 67.000, 140.000], ["M9", 57.000, 180.000], ["M9", 67.000, 180.000], ["M9", 57.000, 220.000], ["M9", 67.000, 220.000], ["M9", 57.000, 260.000], ["M9", 67.000, 260.000], ["M9", 57.000, 300.000], ["M9", 67.000, 300.000], ["M9", 57.000, 340.000], ["M9", 67.000, 340.000], ["M9", 57.000, 380.000], ["M9", 67.000, 380.000], ["M9", 57.000, 420.000], ["M9", 67.000, 420.000], ["M9", 57.000, 460.000], ["M9", 67.000, 460.000], ["M9", 57.000, 500.000], ["M9", 67.000, 500.000], ["M9", 57.000, 540.000], ["M9", 67.000, 540.000], ["M9", 57.000, 580.000], ["M9", 67.000, 580.000], ["M9", 107.000, 20.000], ["M9", 97.000, 20.000], ["M9", 107.000, 60.000], ["M9", 97.000, 60.000], ["M9", 107.000, 100.000], ["M9", 97.000, 100.000], ["M9", 107.000, 140.000], ["M9", 97.000, 140.000], ["M9", 107.000, 180.000], ["M9", 97.000, 180.000], ["M9", 107.000, 220.000], ["M9", 97.000, 220.000], ["M9", 107.000, 260.000], ["M9", 97.000, 260.000], ["M9", 107.000, 300.000], ["M9", 97.000, 300.000], ["M9", 107.000, 340.000], ["M9", 97.000, 340.000], ["M9", 107.000, 380.000], ["M9", 97.000, 380.000], ["M9", 107.000, 420.000], ["M9", 97.000, 420.000], ["M9", 107.000, 460.000], ["M9", 97.000, 460.000], ["M9", 107.000, 500.000], ["M9", 97.000, 500.000], ["M9", 107.000, 540.000], ["M9", 97.000, 540.000], ["M9", 107.000, 580.000], ["M9", 97.000, 580.000], ["M9", 137.000, 20.000], ["M9", 147.000, 20.000], ["M9", 137.000, 60.000], ["M9", 147.000, 60.000], ["M9", 137.000, 100.000], ["M9", 147.000, 100.000], ["M9", 137.000, 140.000], ["M9", 147.000, 140.000], ["M9", 137.000, 180.000], ["M9", 147.000, 180.000], ["M9", 137.000, 220.000], ["M9", 147.000, 220.000], ["M9", 137.000, 260.000], ["M9", 147.000, 260.000], ["M9", 137.000, 300.000], ["M9", 147.000, 300.000], ["M9", 137.000, 340.000], ["M9", 147.000, 340.000], ["M9", 137.000, 380.000], ["M9", 147.000, 380.000], ["M9", 137.000, 420.000], ["M9", 147.000, 420.000], ["M9", 137.000, 460.000], ["M9", 147.000, 460.000], ["M9", 137.000, 500.000], ["M9", 147.000, 500.000], ["M9", 137.000, 540.000], ["M9", 147.000, 540.000], ["M9", 137.000, 580.000], ["M9", 147.000, 580.000], ["M9", 177.000, 20.000], ["M9", 187.000, 20.000], ["M9", 177.000, 60.000], ["M9", 187.000, 60.000], ["M9", 177.000, 100.000], ["M9", 187.000, 100.000], ["M9", 177.000, 140.000], ["M9", 187.000, 140.000], ["M9", 177.000, 180.000], ["M9", 187.000, 180.000], ["M9", 177.000, 220.000], ["M9", 187.000, 220.000], ["M9", 177.000, 260.000], ["M9", 187.000, 260.000], ["M9", 177.000, 300.000], ["M9", 187.000, 300.000], ["M9", 177.000, 340.000], ["M9", 187.000, 340.000], ["M9", 177.000, 380.000], ["M9", 187.000, 380.000], ["M9", 177.000, 420.000], ["M9", 187.000, 420.000], ["M9", 177.000, 460.000], ["M9", 187.000, 460.000], ["M9", 177.000, 500.000], ["M9", 187.000, 500.000], ["M9", 177.000, 540.000], ["M9", 187.000, 540.000], ["M9", 177.000, 580.000], ["M9", 187.000, 580.000], ["M9", 217.000, 20.000], ["M9", 227.000, 20.000], ["M9", 217.000, 60.000], ["M9", 227.000, 60.000], ["M9", 217.000, 100.000], ["M9", 227.000, 100.000], ["M9", 217.000, 140.000], ["M9", 227.000, 140.000], ["M9", 217.000, 180.000], ["M9", 227.000, 180.000], ["M9", 217.000, 220.000], ["M9", 227.000, 220.000], ["M9", 217.000, 260.000], ["M9", 227.000, 260.000], ["M9", 217.000, 300.000], ["M9", 227.000, 300.000], ["M9", 217.000, 340.000], ["M9", 227.000, 340.000], ["M9", 217.000, 380.000], ["M9", 227.000, 380.000], ["M9", 217.000, 420.000], ["M9", 227.000, 420.000], ["M9", 217.000, 460.000], ["M9", 227.000, 460.000], ["M9", 217.000, 500.000], ["M9", 227.000, 500.000], ["M9", 217.000, 540.000], ["M9", 227.000, 540.000], ["M9", 217.000, 580.000], ["M9", 227.000, 580.000], ["M9", 257.000, 20.000], ["M9", 267.000, 20.000], ["M9", 257.000, 60.000], ["M9", 267.000, 60.000], ["M9", 257.000, 100.000], ["M9", 267.000, 100.000], ["M9", 257.000, 140.000], ["M9", 267.000, 140.000], ["M9", 257.000, 180.000], ["M9", 267.000, 180.000], ["M9", 257.000, 220.000], ["M9", 267.000, 220.000], ["M9", 257.000, 260.000], ["M9", 267.000, 260.000], ["M9", 257.000, 300.000], ["M9", 267.000, 300.000], ["M9", 257.000, 340.000], ["M9", 267.000, 340.000], ["M9", 257.000, 380.000], ["M9", 267.000, 380.000], ["M9", 257.000, 420.000], ["M9", 267.000, 420.000], ["M9", 257.000, 460.000], ["M9", 267.000, 460.000], ["M9", 257.000, 500.000], ["M9", 267.000, 500.000], ["M9", 257.000, 540.000], ["M9", 267.000, 540.000], ["M9", 257.000, 580.000], ["M9", 267.000, 580.000], ["M9", 297.000, 20.000], ["M9", 307.000, 20.000], ["M9", 297.000, 60.000], ["M9", 307.000, 60.000], ["M9", 297.000, 100.000], ["M9", 307.000, 100.000], ["M9", 297.000, 140.000], ["M9", 307.000, 140.000], ["M9", 297.000, 180.000], ["M9", 307.000, 180.000], ["M9", 297.000, 220.000], ["M9", 307.000, 220.000], ["M9", 297.000, 260.000], ["M9", 307.000, 260.000], ["M9", 297.000, 300.000], ["M9", 307.000, 300.000], ["M9", 297.000, 340.000], ["M9", 307.000, 340.000], ["M9", 297.000, 380.000], ["M9", 307.000, 380.000], ["M9", 297.000, 420.000], ["M9", 307.000, 420.000], ["M9", 297.000, 460.000], ["M9", 307.000, 460.000], ["M9", 297.000, 500.000], ["M9", 307.000, 500.000], ["M9", 297.000, 540.000], ["M9", 307.000, 540.000], ["M9", 297.000, 580.000], ["M9", 307.000, 580.000]]
sources.VSS = [["M9", 32.000, 40.000], ["M9", 42.000, 40.000], ["M9", 32.000, 80.000], ["M9", 42.000, 80.000], ["M9", 32.000, 120.000], ["M9", 42.000, 120.000], ["M9", 32.000, 160.000], ["M9", 42.000, 160.000], ["M9", 32.000, 200.000], ["M9", 42.000, 200.000], ["M9", 32.000, 240.000], ["M9", 42.000, 240.000], ["M9", 32.000, 280.000], ["M9", 42.000, 280.000], ["M9", 32.000, 320.000], ["M9", 42.000, 320.000], ["M9", 32.000, 360.000], ["M9", 42.000, 360.000], ["M9", 32.000, 400.000], ["M9", 42.000, 400.000], ["M9", 32.000, 440.000], ["M9", 42.000, 440.000], ["M9", 32.000, 480.000], ["M9", 42.000, 480.000], ["M9", 32.000, 520.000], ["M9", 42.000, 520.000], ["M9", 32.000, 560.000], ["M9", 42.000, 560.000], ["M9", 32.000, 600.000], ["M9", 42.000, 600.000], ["M9", 72.000, 40.000], ["M9", 82.000, 40.000], ["M9", 72.000, 80.000], ["M9", 82.000, 80.000], ["M9", 72.000, 120.000], ["M9", 82.000, 120.000], ["M9", 72.000, 160.000], ["M9", 82.000, 160.000], ["M9", 72.000, 200.000], ["M9", 82.000, 200.000], ["M9", 72.000, 240.000], ["M9", 82.000, 240.000], ["M9", 72.000, 280.000], ["M9", 82.000, 280.000], ["M9", 72.000, 320.000], ["M9", 82.000, 320.000], ["M9", 72.000, 360.000], ["M9", 82.000, 360.000], ["M9", 72.000, 400.000], ["M9", 82.000, 400.000], ["M9", 72.000, 440.000], ["M9", 82.000, 440.000], ["M9", 72.000, 480.000], ["M9", 82.000, 480.000], ["M9", 72.000, 520.000], ["M9", 82.000, 520.000], ["M9", 72.000, 560.000], ["M9", 82.000, 560.000], ["M9", 72.000, 600.000], ["M9", 82.000, 600.000], ["M9", 112.000, 40.000], ["M9", 122.000, 40.000], ["M9", 112.000, 80.000], ["M9", 122.000, 80.000], ["M9", 112.000, 120.000], ["M9", 122.000, 120.000], ["M9", 112.000, 160.000], ["M9", 122.000, 160.000], ["M9", 112.000, 200.000], ["M9", 122.000, 200.000], ["M9", 112.000, 240.000], ["M9", 122.000, 240.000], ["M9", 112.000, 280.000], ["M9", 122.000, 280.000], ["M9", 112.000, 320.000], ["M9", 122.000, 320.000], ["M9", 112.000, 360.000], ["M9", 122.000, 360.000], ["M9", 112.000, 400.000], ["M9", 122.000, 400.000], ["M9", 112.000, 440.000], ["M9", 122.000, 440.000], ["M9", 112.000, 480.000], ["M9", 122.000, 480.000], ["M9", 112.000, 520.000], ["M9", 122.000, 520.000], ["M9", 112.000, 560.000], ["M9", 122.000, 560.000], ["M9", 112.000, 600.000], ["M9", 122.000, 600.000], ["M9", 152.000, 40.000], ["M9", 162.000, 40.000], ["M9", 152.000, 80.000], ["M9", 162.000, 80.000], ["M9", 152.000, 120.000], ["M9", 162.000, 120.000], ["M9", 152.000, 160.000], ["M9", 162.000, 160.000], ["M9", 152.000, 200.000], ["M9", 162.000, 200.000], ["M9", 152.000, 240.000], ["M9", 162.000, 240.000], ["M9", 152.000, 280.000], ["M9", 162.000, 280.000], ["M9", 152.000, 320.000], ["M9", 162.000, 320.000], ["M9", 152.000, 360.000], ["M9", 162.000, 360.000], ["M9", 152.000, 400.000], ["M9", 162.000, 400.000], ["M9", 152.000, 440.000], ["M9", 162.000, 440.000], ["M9", 152.000, 480.000], ["M9", 162.000, 480.000], ["M9", 152.000, 520.000], ["M9", 162.000, 520.000], ["M9", 152.000, 560.000], ["M9", 162.000, 560.000], ["M9", 152.000, 600.000], ["M9", 162.000, 600.000], ["M9", 192.000, 40.000], ["M9", 202.000, 40.000], ["M9", 192.000, 80.000], ["M9", 202.000, 80.000], ["M9", 192.000, 120.000], ["M9", 202.000, 120.000], ["M9", 192.000, 160.000], ["M9", 202.000, 160.000], ["M9", 192.000, 200.000], ["M9", 202.000, 200.000], ["M9", 192.000, 240.000], ["M9", 202.000, 240.000], ["M9", 192.000, 280.000], ["M9", 202.000, 280.000], ["M9", 192.000, 320.000], ["M9", 202.000, 320.000], ["M9", 192.000, 360.000], ["M9", 202.000, 360.000], ["M9", 192.000, 400.000], ["M9", 202.000, 400.000], ["M9", 192.000, 440.000], ["M9", 202.000, 440.000], ["M9", 192.000, 480.000], ["M9", 202.000, 480.000], ["M9", 192.000, 520.000], ["M9", 202.000, 520.000], ["M9", 192.000, 560.000], ["M9", 202.000, 560.000], ["M9", 192.000, 600.000], ["M9", 202.000, 600.000], ["M9", 232.000, 40.000], ["M9", 242.000, 40.000], ["M9", 232.000, 80.000], ["M9", 242.000, 80.000], ["M9", 232.000, 120.000], ["M9", 242.000, 120.000], ["M9", 232.000, 160.000], ["M9", 242.000, 160.000], ["M9", 232.000, 200.000], ["M9", 242.000, 200.000], ["M9", 232.000, 240.000], ["M9", 242.000, 240.000], ["M9", 232.000, 280.000], ["M9", 242.000, 280.000], ["M9", 232.000, 320.000], ["M9", 242.000, 320.000], ["M9", 232.000, 360.000], ["M9", 242.000, 360.000], ["M9", 232.000, 400.000], ["M9", 242.000, 400.000], ["M9", 232.000, 440.000], ["M9", 242.000, 440.000], ["M9", 232.000, 480.000], ["M9", 242.000, 480.000], ["M9", 232.000, 520.000], ["M9", 242.000, 520.000], ["M9", 232.000, 560.000], ["M9", 242.000, 560.000], ["M9", 232.000, 600.000], ["M9", 242.000, 600.000], ["M9", 272.000, 40.000], ["M9", 282.000, 40.000], ["M9", 272.000, 80.000], ["M9", 282.000, 80.000], ["M9", 272.000, 120.000], ["M9", 282.000, 120.000], ["M9", 272.000, 160.000], ["M9", 282.000, 160.000], ["M9", 272.000, 200.000], ["M9", 282.000, 200.000], ["M9", 272.000, 240.000], ["M9", 282.000, 240.000], ["M9", 272.000, 280.000], ["M9", 282.000, 280.000], ["M9", 272.000, 320.000], ["M9", 282.000, 320.000], ["M9", 272.000, 360.000], ["M9", 282.000, 360.000], ["M9", 272.000, 400.000], ["M9", 282.000, 400.000], ["M9", 272.000, 440.000], ["M9", 282.000, 440.000], ["M9", 272.000, 480.000], ["M9", 282.000, 480.000], ["M9", 272.000, 520.000], ["M9", 282.000, 520.000], ["M9", 272.000, 560.000], ["M9", 282.000, 560.000], ["M9", 272.000, 600.000], ["M9", 282.000, 600.000], ["M9", 312.000, 40.000], ["M9", 322.000, 40.000], ["M9", 312.000, 80.000], ["M9", 322.000, 80.000], ["M9", 312.000, 120.000], ["M9", 322.000, 120.000], ["M9", 312.000, 160.000], ["M9", 322.000, 160.000], ["M9", 312.000, 200.000], ["M9", 322.000, 200.000], ["M9", 312.000, 240.000], ["M9", 322.000, 240.000], ["M9", 312.000, 280.000], ["M9", 322.000, 280.000], ["M9", 312.000, 320.000], ["M9", 322.000, 320.000], ["M9", 312.000, 360.000], ["M9", 322.000, 360.000], ["M9", 312.000, 400.000], ["M9", 322.000, 400.000], ["M9", 312.000, 440.000], ["M9", 322.000, 440.000], ["M9", 312.000, 480.000], ["M9", 322.000, 480.000], ["M9", 312.000, 520.000], ["M9", 322.000, 520.000], ["M9", 312.000, 560.000], ["M9", 322.000, 560.000], ["M9", 312.000, 600.000], ["M9", 322.000, 600.000]]
