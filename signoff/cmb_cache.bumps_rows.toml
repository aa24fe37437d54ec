# ----------------------------------------------------------------------------
# cmb_cache.bumps_rows.toml
# Top IR sources of release 1.1's die
# ----------------------------------------------------------------------------

[power]

# Bump pads of each rail on a 50 um array, the VSS array half a pitch off the
# VDD one, each pad feeding the M9 straps of its rail under it, as the
# specification gives them
# ir-sources begin: written by scripts/ir_sources.py, do not edit
sources.VDD = [["M9", 41.250, 43.600], ["M9", 41.250, 46.800], ["M9", 41.250, 50.000], ["M9", 41.250, 53.200], ["M9", 41.250, 56.400], ["M9", 28.750, 43.600], ["M9", 28.750, 46.800], ["M9", 28.750, 50.000], ["M9", 28.750, 53.200], ["M9", 28.750, 56.400], ["M9", 91.250, 43.600], ["M9", 91.250, 46.800], ["M9", 91.250, 50.000], ["M9", 91.250, 53.200], ["M9", 91.250, 56.400], ["M9", 78.750, 43.600], ["M9", 78.750, 46.800], ["M9", 78.750, 50.000], ["M9", 78.750, 53.200], ["M9", 78.750, 56.400], ["M9", 141.250, 43.600], ["M9", 141.250, 46.800], ["M9", 141.250, 50.000], ["M9", 141.250, 53.200], ["M9", 141.250, 56.400], ["M9", 128.750, 43.600], ["M9", 128.750, 46.800], ["M9", 128.750, 50.000], ["M9", 128.750, 53.200], ["M9", 128.750, 56.400], ["M9", 191.250, 43.600], ["M9", 191.250, 46.800], ["M9", 191.250, 50.000], ["M9", 191.250, 53.200], ["M9", 191.250, 56.400], ["M9", 178.750, 43.600], ["M9", 178.750, 46.800], ["M9", 178.750, 50.000], ["M9", 178.750, 53.200], ["M9", 178.750, 56.400], ["M9", 241.250, 43.600], ["M9", 241.250, 46.800], ["M9", 241.250, 50.000], ["M9", 241.250, 53.200], ["M9", 241.250, 56.400], ["M9", 228.750, 43.600], ["M9", 228.750, 46.800], ["M9", 228.750, 50.000], ["M9", 228.750, 53.200], ["M9", 228.750, 56.400], ["M9", 291.250, 43.600], ["M9", 291.250, 46.800], ["M9", 291.250, 50.000], ["M9", 291.250, 53.200], ["M9", 291.250, 56.400], ["M9", 278.750, 43.600], ["M9", 278.750, 46.800], ["M9", 278.750, 50.000], ["M9", 278.750, 53.200], ["M9", 278.750, 56.400], ["M9", 341.250, 43.600], ["M9", 341.250, 46.800], ["M9", 341.250, 50.000], ["M9", 341.250, 53.200], ["M9", 341.250, 56.400], ["M9", 328.750, 43.600], ["M9", 328.750, 46.800], ["M9", 328.750, 50.000], ["M9", 328.750, 53.200], ["M9", 328.750, 56.400], ["M9", 391.250, 43.600], ["M9", 391.250, 46.800], ["M9", 391.250, 50.000], ["M9", 391.250, 53.200], ["M9", 391.250, 56.400], ["M9", 378.750, 43.600], ["M9", 378.750, 46.800], ["M9", 378.750, 50.000], ["M9", 378.750, 53.200], ["M9", 378.750, 56.400], ["M9", 441.250, 43.600], ["M9", 441.250, 46.800], ["M9", 441.250, 50.000], ["M9", 441.250, 53.200], ["M9", 441.250, 56.400], ["M9", 428.750, 43.600], ["M9", 428.750, 46.800], ["M9", 428.750, 50.000], ["M9", 428.750, 53.200], ["M9", 428.750, 56.400], ["M9", 491.250, 43.600], ["M9", 491.250, 46.800], ["M9", 491.250, 50.000], ["M9", 491.250, 53.200], ["M9", 491.250, 56.400], ["M9", 478.750, 43.600], ["M9", 478.750, 46.800], ["M9", 478.750, 50.000], ["M9", 478.750, 53.200], ["M9", 478.750, 56.400], ["M9", 541.250, 43.600], ["M9", 541.250, 46.800], ["M9", 541.250, 50.000], ["M9", 541.250, 53.200], ["M9", 541.250, 56.400], ["M9", 528.750, 43.600], ["M9", 528.750, 46.800], ["M9", 528.750, 50.000], ["M9", 528.750, 53.200], ["M9", 528.750, 56.400], ["M9", 591.250, 43.600], ["M9", 591.250, 46.800], ["M9", 591.250, 50.000], ["M9", 591.250, 53.200], ["M9", 591.250, 56.400], ["M9", 578.750, 43.600], ["M9", 578.750, 46.800], ["M9", 578.750, 50.000], ["M9", 578.750, 53.200], ["M9", 578.750, 56.400], ["M9", 41.250, 93.600], ["M9", 41.250, 96.800], ["M9", 41.250, 100.000], ["M9", 41.250, 103.200], ["M9", 41.250, 106.400], ["M9", 28.750, 93.600], ["M9", 28.750, 96.800], ["M9", 28.750, 100.000], ["M9", 28.750, 103.200], ["M9", 28.750, 106.400], ["M9", 91.250, 93.600], ["M9", 91.250, 96.800], ["M9", 91.250, 100.000], ["M9", 91.250, 103.200], ["M9", 91.250, 106.400], ["M9", 78.750, 93.600], ["M9", 78.750, 96.800], ["M9", 78.750, 100.000], ["M9", 78.750, 103.200], ["M9", 78.750, 106.400], ["M9", 141.250, 93.600], ["M9", 141.250, 96.800], ["M9", 141.250, 100.000], ["M9", 141.250, 103.200], ["M9", 141.250, 106.400], ["M9", 128.750, 93.600], ["M9", 128.750, 96.800], ["M9", 128.750, 100.000], ["M9", 128.750, 103.200], ["M9", 128.750, 106.400], ["M9", 191.250, 93.600], ["M9", 191.250, 96.800], ["M9", 191.250, 100.000], ["M9", 191.250, 103.200], ["M9", 191.250, 106.400], ["M9", 178.750, 93.600], ["M9", 178.750, 96.800], ["M9", 178.750, 100.000], ["M9", 178.750, 103.200], ["M9", 178.750, 106.400], ["M9", 241.250, 93.600], ["M9", 241.250, 96.800], ["M9", 241.250, 100.000], ["M9", 241.250, 103.200], ["M9", 241.250, 106.400], ["M9", 228.750, 93.600], ["M9", 228.750, 96.800], ["M9", 228.750, 100.000], ["M9", 228.750, 103.200], ["M9", 228.750, 106.400], ["M9", 291.250, 93.600], ["M9", 291.250, 96.800], ["M9", 291.250, 100.000], ["M9", 291.250, 103.200], ["M9", 291.250, 106.400], ["M9", 278.750, 93.600], ["M9", 278.750, 96.800], ["M9", 278.750, 100.000], ["M9", 278.750, 103.200], ["M9", 278.750, 106.400], ["M9", 341.250, 93.600], ["M9", 341.250, 96.800], ["M9", 341.250, 100.000], ["M9", 341.250, 103.200], ["M9", 341.250, 106.400], ["M9", 328.750, 93.600], ["M9", 328.750, 96.800], ["M9", 328.750, 100.000], ["M9", 328.750, 103.200], ["M9", 328.750, 106.400], ["M9", 391.250, 93.600], ["M9", 391.250, 96.800], ["M9", 391.250, 100.000], ["M9", 391.250, 103.200], ["M9", 391.250, 106.400], ["M9", 378.750, 93.600], ["M9", 378.750, 96.800], ["M9", 378.750, 100.000], ["M9", 378.750, 103.200], ["M9", 378.750, 106.400], ["M9", 441.250, 93.600], ["M9", 441.250, 96.800], ["M9", 441.250, 100.000], ["M9", 441.250, 103.200], ["M9", 441.250, 106.400], ["M9", 428.750, 93.600], ["M9", 428.750, 96.800], ["M9", 428.750, 100.000], ["M9", 428.750, 103.200], ["M9", 428.750, 106.400], ["M9", 491.250, 93.600], ["M9", 491.250, 96.800], ["M9", 491.250, 100.000], ["M9", 491.250, 103.200], ["M9", 491.250, 106.400], ["M9", 478.750, 93.600], ["M9", 478.750, 96.800], ["M9", 478.750, 100.000], ["M9", 478.750, 103.200], ["M9", 478.750, 106.400], ["M9", 541.250, 93.600], ["M9", 541.250, 96.800], ["M9", 541.250, 100.000], ["M9", 541.250, 103.200], ["M9", 541.250, 106.400], ["M9", 528.750, 93.600], ["M9", 528.750, 96.800], ["M9", 528.750, 100.000], ["M9", 528.750, 103.200], ["M9", 528.750, 106.400], ["M9", 591.250, 93.600], ["M9", 591.250, 96.800], ["M9", 591.250, 100.000], ["M9", 591.250, 103.200], ["M9", 591.250, 106.400], ["M9", 578.750, 93.600], ["M9", 578.750, 96.800], ["M9", 578.750, 100.000], ["M9", 578.750, 103.200], ["M9", 578.750, 106.400], ["M9", 41.250, 143.600], ["M9", 41.250, 146.800], ["M9", 41.250, 150.000], ["M9", 41.250, 153.200], ["M9", 41.250, 156.400], ["M9", 28.750, 143.600], ["M9", 28.750, 146.800], ["M9", 28.750, 150.000], ["M9", 28.750, 153.200], ["M9", 28.750, 156.400], ["M9", 91.250, 143.600], ["M9", 91.250, 146.800], ["M9", 91.250, 150.000], ["M9", 91.250, 153.200], ["M9", 91.250, 156.400], ["M9", 78.750, 143.600], ["M9", 78.750, 146.800], ["M9", 78.750, 150.000], ["M9", 78.750, 153.200], ["M9", 78.750, 156.400], ["M9", 141.250, 143.600], ["M9", 141.250, 146.800], ["M9", 141.250, 150.000], ["M9", 141.250, 153.200], ["M9", 141.250, 156.400], ["M9", 128.750, 143.600], ["M9", 128.750, 146.800], ["M9", 128.750, 150.000], ["M9", 128.750, 153.200], ["M9", 128.750, 156.400], ["M9", 191.250, 143.600], ["M9", 191.250, 146.800], ["M9", 191.250, 150.000], ["M9", 191.250, 153.200], ["M9", 191.250, 156.400], ["M9", 178.750, 143.600], ["M9", 178.750, 146.800], ["M9", 178.750, 150.000], ["M9", 178.750, 153.200], ["M9", 178.750, 156.400], ["M9", 241.250, 143.600], ["M9", 241.250, 146.800], ["M9", 241.250, 150.000], ["M9", 241.250, 153.200], ["M9", 241.250, 156.400], ["M9", 228.750, 143.600], ["M9", 228.750, 146.800], ["M9", 228.750, 150.000], ["M9", 228.750, 153.200], ["M9", 228.750, 156.400], ["M9", 291.250, 143.600], ["M9", 291.250, 146.800], ["M9", 291.250, 150.000], ["M9", 291.250, 153.200], ["M9", 291.250, 156.400], ["M9", 278.750, 143.600], ["M9", 278.750, 146.800], ["M9", 278.750, 150.000], ["M9", 278.750, 153.200], ["M9", 278.750, 156.400], ["M9", 341.250, 143.600], ["M9", 341.250, 146.800], ["M9", 341.250, 150.000], ["M9", 341.250, 153.200], ["M9", 341.250, 156.400], ["M9", 328.750, 143.600], ["M9", 328.750, 146.800], ["M9", 328.750, 150.000], ["M9", 328.750, 153.200], ["M9", 328.750, 156.400], ["M9", 391.250, 143.600], ["M9", 391.250, 146.800], ["M9", 391.250, 150.000], ["M9", 391.250, 153.200], ["M9", 391.250, 156.400], ["M9", 378.750, 143.600], ["M9", 378.750, 146.800], ["M9", 378.750, 150.000], ["M9", 378.750, 153.200], ["M9", 378.750, 156.400], ["M9", 441.250, 143.600], ["M9", 441.250, 146.800], ["M9", 441.250, 150.000], ["M9", 441.250, 153.200], ["M9", 441.250, 156.400], ["M9", 428.750, 143.600], ["M9", 428.750, 146.800], ["M9", 428.750, 150.000], ["M9", 428.750, 153.200], ["M9", 428.750, 156.400], ["M9", 491.250, 143.600], ["M9", 491.250, 146.800], ["M9", 491.250, 150.000], ["M9", 491.250, 153.200], ["M9", 491.250, 156.400], ["M9", 478.750, 143.600], ["M9", 478.750, 146.800], ["M9", 478.750, 150.000], ["M9", 478.750, 153.200], ["M9", 478.750, 156.400], ["M9", 541.250, 143.600], ["M9", 541.250, 146.800], ["M9", 541.250, 150.000], ["M9", 541.250, 153.200], ["M9", 541.250, 156.400], ["M9", 528.750, 143.600], ["M9", 528.750, 146.800], ["M9", 528.750, 150.000], ["M9", 528.750, 153.200], ["M9", 528.750, 156.400], ["M9", 591.250, 143.600], ["M9", 591.250, 146.800], ["M9", 591.250, 150.000], ["M9", 591.250, 153.200], ["M9", 591.250, 156.400], ["M9", 578.750, 143.600], ["M9", 578.750, 146.800], ["M9", 578.750, 150.000], ["M9", 578.750, 153.200], ["M9", 578.750, 156.400], ["M9", 41.250, 193.600], ["M9", 41.250, 196.800], ["M9", 41.250, 200.000], ["M9", 41.250, 203.200], ["M9", 41.250, 206.400], ["M9", 28.750, 193.600], ["M9", 28.750, 196.800], ["M9", 28.750, 200.000], ["M9", 28.750, 203.200], ["M9", 28.750, 206.400], ["M9", 91.250, 193.600], ["M9", 91.250, 196.800], ["M9", 91.250, 200.000], ["M9", 91.250, 203.200], ["M9", 91.250, 206.400], ["M9", 78.750, 193.600], ["M9", 78.750, 196.800], ["M9", 78.750, 200.000], ["M9", 78.750, 203.200], ["M9", 78.750, 206.400], ["M9", 141.250, 193.600], ["M9", 141.250, 196.800], ["M9", 141.250, 200.000], ["M9", 141.250, 203.200], ["M9", 141.250, 206.400], ["M9", 128.750, 193.600], ["M9", 128.750, 196.800], ["M9", 128.750, 200.000], ["M9", 128.750, 203.200], ["M9", 128.750, 206.400], ["M9", 191.250, 193.600], ["M9", 191.250, 196.800], ["M9", 191.250, 200.000], ["M9", 191.250, 203.200], ["M9", 191.250, 206.400], ["M9", 178.750, 193.600], ["M9", 178.750, 196.800], ["M9", 178.750, 200.000], ["M9", 178.750, 203.200], ["M9", 178.750, 206.400], ["M9", 241.250, 193.600], ["M9", 241.250, 196.800], ["M9", 241.250, 200.000], ["M9", 241.250, 203.200], ["M9", 241.250, 206.400], ["M9", 228.750, 193.600], ["M9", 228.750, 196.800], ["M9", 228.750, 200.000], ["M9", 228.750, 203.200], ["M9", 228.750, 206.400], ["M9", 291.250, 193.600], ["M9", 291.250, 196.800], ["M9", 291.250, 200.000], ["M9", 291.250, 203.200], ["M9", 291.250, 206.400], ["M9", 278.750, 193.600], ["M9", 278.750, 196.800], ["M9", 278.750, 200.000], ["M9", 278.750, 203.200], ["M9", 278.750, 206.400], ["M9", 341.250, 193.600], ["M9", 341.250, 196.800], ["M9", 341.250, 200.000], ["M9", 341.250, 203.200], ["M9", 341.250, 206.400], ["M9", 328.750, 193.600], ["M9", 328.750, 196.800], ["M9", 328.750, 200.000], ["M9", 328.750, 203.200], ["M9", 328.750, 206.400], ["M9", 391.250, 193.600], ["M9", 391.250, 196.800], ["M9", 391.250, 200.000], ["M9", 391.250, 203.200], ["M9", 391.250, 206.400], ["M9", 378.750, 193.600], ["M9", 378.750, 196.800], ["M9", 378.750, 200.000], ["M9", 378.750, 203.200], ["M9", 378.750, 206.400], ["M9", 441.250, 193.600], ["M9", 441.250, 196.800], ["M9", 441.250, 200.000], ["M9", 441.250, 203.200], ["M9", 441.250, 206.400], ["M9", 428.750, 193.600], ["M9", 428.750, 196.800], ["M9", 428.750, 200.000], ["M9", 428.750, 203.200], ["M9", 428.750, 206.400], ["M9", 491.250, 193.600], ["M9", 491.250, 196.800], ["M9", 491.250, 200.000], ["M9", 491.250, 203.200], ["M9", 491.250, 206.400], ["M9", 478.750, 193.600], ["M9", 478.750, 196.800], ["M9", 478.750, 200.000], ["M9", 478.750, 203.200], ["M9", 478.750, 206.400], ["M9", 541.250, 193.600], ["M9", 541.250, 196.800], ["M9", 541.250, 200.000], ["M9", 541.250, 203.200], ["M9", 541.250, 206.400], ["M9", 528.750, 193.600], ["M9", 528.750, 196.800], ["M9", 528.750, 200.000], ["M9", 528.750, 203.200], ["M9", 528.750, 206.400], ["M9", 591.250, 193.600], ["M9", 591.250, 196.800], ["M9", 591.250, 200.000], ["M9", 591.250, 203.200], ["M9", 591.250, 206.400], ["M9", 578.750, 193.600], ["M9", 578.750, 196.800], ["M9", 578.750, 200.000], ["M9", 578.750, 203.200], ["M9", 578.750, 206.400], ["M9", 41.250, 243.600], ["M9", 41.250, 246.800], ["M9", 41.250, 250.000], ["M9", 41.250, 253.200], ["M9", 41.250, 256.400], ["M9", 28.750, 243.600], ["M9", 28.750, 246.800], ["M9", 28.750, 250.000], ["M9", 28.750, 253.200], ["M9", 28.750, 256.400], ["M9", 91.250, 243.600], ["M9", 91.250, 246.800], ["M9", 91.250, 250.000], ["M9", 91.250, 253.200], ["M9", 91.250, 256.400], ["M9", 78.750, 243.600], ["M9", 78.750, 246.800], ["M9", 78.750, 250.000], ["M9", 78.750, 253.200], ["M9", 78.750, 256.400], ["M9", 141.250, 243.600], ["M9", 141.250, 246.800], ["M9", 141.250, 250.000], ["M9", 141.250, 253.200], ["M9", 141.250, 256.400], ["M9", 128.750, 243.600], ["M9", 128.750, 246.800], ["M9", 128.750, 250.000], ["M9", 128.750, 253.200], ["M9", 128.750, 256.400], ["M9", 191.250, 243.600], ["M9", 191.250, 246.800], ["M9", 191.250, 250.000], ["M9", 191.250, 253.200], ["M9", 191.250, 256.400], ["M9", 178.750, 243.600], ["M9", 178.750, 246.800], ["M9", 178.750, 250.000], ["M9", 178.750, 253.200], ["M9", 178.750, 256.400], ["M9", 241.250, 243.600], ["M9", 241.250, 246.800], ["M9", 241.250, 250.000], ["M9", 241.250, 253.200], ["M9", 241.250, 256.400], ["M9", 228.750, 243.600], ["M9", 228.750, 246.800], ["M9", 228.750, 250.000], ["M9", 228.750, 253.200], ["M9", 228.750, 256.400], ["M9", 291.250, 243.600], ["M9", 291.250, 246.800], ["M9", 291.250, 250.000], ["M9", 291.250, 253.200], ["M9", 291.250, 256.400], ["M9", 278.750, 243.600], ["M9", 278.750, 246.800], ["M9", 278.750, 250.000], ["M9", 278.750, 253.200], ["M9", 278.750, 256.400], ["M9", 341.250, 243.600], ["M9", 341.250, 246.800], ["M9", 341.250, 250.000], ["M9", 341.250, 253.200], ["M9", 341.250, 256.400], ["M9", 328.750, 243.600], ["M9", 328.750, 246.800], ["M9", 328.750, 250.000], ["M9", 328.750, 253.200], ["M9", 328.750, 256.400], ["M9", 391.250, 243.600], ["M9", 391.250, 246.800], ["M9", 391.250, 250.000], ["M9", 391.250, 253.200], ["M9", 391.250, 256.400], ["M9", 378.750, 243.600], ["M9", 378.750, 246.800], ["M9", 378.750, 250.000], ["M9", 378.750, 253.200], ["M9", 378.750, 256.400], ["M9", 441.250, 243.600], ["M9", 441.250, 246.800], ["M9", 441.250, 250.000], ["M9", 441.250, 253.200], ["M9", 441.250, 256.400], ["M9", 428.750, 243.600], ["M9", 428.750, 246.800], ["M9", 428.750, 250.000], ["M9", 428.750, 253.200], ["M9", 428.750, 256.400], ["M9", 491.250, 243.600], ["M9", 491.250, 246.800], ["M9", 491.250, 250.000], ["M9", 491.250, 253.200], ["M9", 491.250, 256.400], ["M9", 478.750, 243.600], ["M9", 478.750, 246.800], ["M9", 478.750, 250.000], ["M9", 478.750, 253.200], ["M9", 478.750, 256.400], ["M9", 541.250, 243.600], ["M9", 541.250, 246.800], ["M9", 541.250, 250.000], ["M9", 541.250, 253.200], ["M9", 541.250, 256.400], ["M9", 528.750, 243.600], ["M9", 528.750, 246.800], ["M9", 528.750, 250.000], ["M9", 528.750, 253.200], ["M9", 528.750, 256.400], ["M9", 591.250, 243.600], ["M9", 591.250, 246.800], ["M9", 591.250, 250.000], ["M9", 591.250, 253.200], ["M9", 591.250, 256.400], ["M9", 578.750, 243.600], ["M9", 578.750, 246.800], ["M9", 578.750, 250.000], ["M9", 578.750, 253.200], ["M9", 578.750, 256.400], ["M9", 41.250, 293.600], ["M9", 41.250, 296.800], ["M9", 41.250, 300.000], ["M9", 41.250, 303.200], ["M9", 41.250, 306.400], ["M9", 28.750, 293.600], ["M9", 28.750, 296.800], ["M9", 28.750, 300.000], ["M9", 28.750, 303.200], ["M9", 28.750, 306.400], ["M9", 91.250, 293.600], ["M9", 91.250, 296.800], ["M9", 91.250, 300.000], ["M9", 91.250, 303.200], ["M9", 91.250, 306.400], ["M9", 78.750, 293.600], ["M9", 78.750, 296.800], ["M9", 78.750, 300.000], ["M9", 78.750, 303.200], ["M9", 78.750, 306.400], ["M9", 141.250, 293.600], ["M9", 141.250, 296.800], ["M9", 141.250, 300.000], ["M9", 141.250, 303.200], ["M9", 141.250, 306.400], ["M9", 128.750, 293.600], ["M9", 128.750, 296.800], ["M9", 128.750, 300.000], ["M9", 128.750, 303.200], ["M9", 128.750, 306.400], ["M9", 191.250, 293.600], ["M9", 191.250, 296.800], ["M9", 191.250, 300.000], ["M9", 191.250, 303.200], ["M9", 191.250, 306.400], ["M9", 178.750, 293.600], ["M9", 178.750, 296.800], ["M9", 178.750, 300.000], ["M9", 178.750, 303.200], ["M9", 178.750, 306.400], ["M9", 241.250, 293.600], ["M9", 241.250, 296.800], ["M9", 241.250, 300.000], ["M9", 241.250, 303.200], ["M9", 241.250, 306.400], ["M9", 228.750, 293.600], ["M9", 228.750, 296.800], ["M9", 228.750, 300.000], ["M9", 228.750, 303.200], ["M9", 228.750, 306.400], ["M9", 291.250, 293.600], ["M9", 291.250, 296.800], ["M9", 291.250, 300.000], ["M9", 291.250, 303.200], ["M9", 291.250, 306.400], ["M9", 278.750, 293.600], ["M9", 278.750, 296.800], ["M9", 278.750, 300.000], ["M9", 278.750, 303.200], ["M9", 278.750, 306.400], ["M9", 341.250, 293.600], ["M9", 341.250, 296.800], ["M9", 341.250, 300.000], ["M9", 341.250, 303.200], ["M9", 341.250, 306.400], ["M9", 328.750, 293.600], ["M9", 328.750, 296.800], ["M9", 328.750, 300.000], ["M9", 328.750, 303.200], ["M9", 328.750, 306.400], ["M9", 391.250, 293.600], ["M9", 391.250, 296.800], ["M9", 391.250, 300.000], ["M9", 391.250, 303.200], ["M9", 391.250, 306.400], ["M9", 378.750, 293.600], ["M9", 378.750, 296.800], ["M9", 378.750, 300.000], ["M9", 378.750, 303.200], ["M9", 378.750, 306.400], ["M9", 441.250, 293.600], ["M9", 441.250, 296.800], ["M9", 441.250, 300.000], ["M9", 441.250, 303.200], ["M9", 441.250, 306.400], ["M9", 428.750, 293.600], ["M9", 428.750, 296.800], ["M9", 428.750, 300.000], ["M9", 428.750, 303.200], ["M9", 428.750, 306.400], ["M9", 491.250, 293.600], ["M9", 491.250, 296.800], ["M9", 491.250, 300.000], ["M9", 491.250, 303.200], ["M9", 491.250, 306.400], ["M9", 478.750, 293.600], ["M9", 478.750, 296.800], ["M9", 478.750, 300.000], ["M9", 478.750, 303.200], ["M9", 478.750, 306.400], ["M9", 541.250, 293.600], ["M9", 541.250, 296.800], ["M9", 541.250, 300.000], ["M9", 541.250, 303.200], ["M9", 541.250, 306.400], ["M9", 528.750, 293.600], ["M9", 528.750, 296.800], ["M9", 528.750, 300.000], ["M9", 528.750, 303.200], ["M9", 528.750, 306.400], ["M9", 591.250, 293.600], ["M9", 591.250, 296.800], ["M9", 591.250, 300.000], ["M9", 591.250, 303.200], ["M9", 591.250, 306.400], ["M9", 578.750, 293.600], ["M9", 578.750, 296.800], ["M9", 578.750, 300.000], ["M9", 578.750, 303.200], ["M9", 578.750, 306.400], ["M9", 41.250, 343.600], ["M9", 41.250, 346.800], ["M9", 41.250, 350.000], ["M9", 41.250, 353.200], ["M9", 41.250, 356.400], ["M9", 28.750, 343.600], ["M9", 28.750, 346.800], ["M9", 28.750, 350.000], ["M9", 28.750, 353.200], ["M9", 28.750, 356.400], ["M9", 91.250, 343.600], ["M9", 91.250, 346.800], ["M9", 91.250, 350.000], ["M9", 91.250, 353.200], ["M9", 91.250, 356.400], ["M9", 78.750, 343.600], ["M9", 78.750, 346.800], ["M9", 78.750, 350.000], ["M9", 78.750, 353.200], ["M9", 78.750, 356.400], ["M9", 141.250, 343.600], ["M9", 141.250, 346.800], ["M9", 141.250, 350.000], ["M9", 141.250, 353.200], ["M9", 141.250, 356.400], ["M9", 128.750, 343.600], ["M9", 128.750, 346.800], ["M9", 128.750, 350.000], ["M9", 128.750, 353.200], ["M9", 128.750, 356.400], ["M9", 191.250, 343.600], ["M9", 191.250, 346.800], ["M9", 191.250, 350.000], ["M9", 191.250, 353.200], ["M9", 191.250, 356.400], ["M9", 178.750, 343.600], ["M9", 178.750, 346.800], ["M9", 178.750, 350.000], ["M9", 178.750, 353.200], ["M9", 178.750, 356.400], ["M9", 241.250, 343.600], ["M9", 241.250, 346.800], ["M9", 241.250, 350.000], ["M9", 241.250, 353.200], ["M9", 241.250, 356.400], ["M9", 228.750, 343.600], ["M9", 228.750, 346.800], ["M9", 228.750, 350.000], ["M9", 228.750, 353.200], ["M9", 228.750, 356.400], ["M9", 291.250, 343.600], ["M9", 291.250, 346.800], ["M9", 291.250, 350.000], ["M9", 291.250, 353.200], ["M9", 291.250, 356.400], ["M9", 278.750, 343.600], ["M9", 278.750, 346.800], ["M9", 278.750, 350.000], ["M9", 278.750, 353.200], ["M9", 278.750, 356.400], ["M9", 341.250, 343.600], ["M9", 341.250, 346.800], ["M9", 341.250, 350.000], ["M9", 341.250, 353.200], ["M9", 341.250, 356.400], ["M9", 328.750, 343.600], ["M9", 328.750, 346.800], ["M9", 328.750, 350.000], ["M9", 328.750, 353.200], ["M9", 328.750, 356.400], ["M9", 391.250, 343.600], ["M9", 391.250, 346.800], ["M9", 391.250, 350.000], ["M9", 391.250, 353.200], ["M9", 391.250, 356.400], ["M9", 378.750, 343.600], ["M9", 378.750, 346.800], ["M9", 378.750, 350.000], ["M9", 378.750, 353.200], ["M9", 378.750, 356.400], ["M9", 441.250, 343.600], ["M9", 441.250, 346.800], ["M9", 441.250, 350.000], ["M9", 441.250, 353.200], ["M9", 441.250, 356.400], ["M9", 428.750, 343.600], ["M9", 428.750, 346.800], ["M9", 428.750, 350.000], ["M9", 428.750, 353.200], ["M9", 428.750, 356.400], ["M9", 491.250, 343.600], ["M9", 491.250, 346.800], ["M9", 491.250, 350.000], ["M9", 491.250, 353.200], ["M9", 491.250, 356.400], ["M9", 478.750, 343.600], ["M9", 478.750, 346.800], ["M9", 478.750, 350.000], ["M9", 478.750, 353.200], ["M9", 478.750, 356.400], ["M9", 541.250, 343.600], ["M9", 541.250, 346.800], ["M9", 541.250, 350.000], ["M9", 541.250, 353.200], ["M9", 541.250, 356.400], ["M9", 528.750, 343.600], ["M9", 528.750, 346.800], ["M9", 528.750, 350.000], ["M9", 528.750, 353.200], ["M9", 528.750, 356.400], ["M9", 591.250, 343.600], ["M9", 591.250, 346.800], ["M9", 591.250, 350.000], ["M9", 591.250, 353.200], ["M9", 591.250, 356.400], ["M9", 578.750, 343.600], ["M9", 578.750, 346.800], ["M9", 578.750, 350.000], ["M9", 578.750, 353.200], ["M9", 578.750, 356.400]]
sources.VSS = [["M9", 16.250, 18.600], ["M9", 16.250, 21.800], ["M9", 16.250, 25.000], ["M9", 16.250, 28.200], ["M9", 16.250, 31.400], ["M9", 3.750, 18.600], ["M9", 3.750, 21.800], ["M9", 3.750, 25.000], ["M9", 3.750, 28.200], ["M9", 3.750, 31.400], ["M9", 66.250, 18.600], ["M9", 66.250, 21.800], ["M9", 66.250, 25.000], ["M9", 66.250, 28.200], ["M9", 66.250, 31.400], ["M9", 53.750, 18.600], ["M9", 53.750, 21.800], ["M9", 53.750, 25.000], ["M9", 53.750, 28.200], ["M9", 53.750, 31.400], ["M9", 116.250, 18.600], ["M9", 116.250, 21.800], ["M9", 116.250, 25.000], ["M9", 116.250, 28.200], ["M9", 116.250, 31.400], ["M9", 103.750, 18.600], ["M9", 103.750, 21.800], ["M9", 103.750, 25.000], ["M9", 103.750, 28.200], ["M9", 103.750, 31.400], ["M9", 166.250, 18.600], ["M9", 166.250, 21.800], ["M9", 166.250, 25.000], ["M9", 166.250, 28.200], ["M9", 166.250, 31.400], ["M9", 153.750, 18.600], ["M9", 153.750, 21.800], ["M9", 153.750, 25.000], ["M9", 153.750, 28.200], ["M9", 153.750, 31.400], ["M9", 216.250, 18.600], ["M9", 216.250, 21.800], ["M9", 216.250, 25.000], ["M9", 216.250, 28.200], ["M9", 216.250, 31.400], ["M9", 203.750, 18.600], ["M9", 203.750, 21.800], ["M9", 203.750, 25.000], ["M9", 203.750, 28.200], ["M9", 203.750, 31.400], ["M9", 266.250, 18.600], ["M9", 266.250, 21.800], ["M9", 266.250, 25.000], ["M9", 266.250, 28.200], ["M9", 266.250, 31.400], ["M9", 253.750, 18.600], ["M9", 253.750, 21.800], ["M9", 253.750, 25.000], ["M9", 253.750, 28.200], ["M9", 253.750, 31.400], ["M9", 316.250, 18.600], ["M9", 316.250, 21.800], ["M9", 316.250, 25.000], ["M9", 316.250, 28.200], ["M9", 316.250, 31.400], ["M9", 303.750, 18.600], ["M9", 303.750, 21.800], ["M9", 303.750, 25.000], ["M9", 303.750, 28.200], ["M9", 303.750, 31.400], ["M9", 366.250, 18.600], ["M9", 366.250, 21.800], ["M9", 366.250, 25.000], ["M9", 366.250, 28.200], ["M9", 366.250, 31.400], ["M9", 353.750, 18.600], ["M9", 353.750, 21.800], ["M9", 353.750, 25.000], ["M9", 353.750, 28.200], ["M9", 353.750, 31.400], ["M9", 416.250, 18.600], ["M9", 416.250, 21.800], ["M9", 416.250, 25.000], ["M9", 416.250, 28.200], ["M9", 416.250, 31.400], ["M9", 403.750, 18.600], ["M9", 403.750, 21.800], ["M9", 403.750, 25.000], ["M9", 403.750, 28.200], ["M9", 403.750, 31.400], ["M9", 466.250, 18.600], ["M9", 466.250, 21.800], ["M9", 466.250, 25.000], ["M9", 466.250, 28.200], ["M9", 466.250, 31.400], ["M9", 453.750, 18.600], ["M9", 453.750, 21.800], ["M9", 453.750, 25.000], ["M9", 453.750, 28.200], ["M9", 453.750, 31.400], ["M9", 516.250, 18.600], ["M9", 516.250, 21.800], ["M9", 516.250, 25.000], ["M9", 516.250, 28.200], ["M9", 516.250, 31.400], ["M9", 503.750, 18.600], ["M9", 503.750, 21.800], ["M9", 503.750, 25.000], ["M9", 503.750, 28.200], ["M9", 503.750, 31.400], ["M9", 566.250, 18.600], ["M9", 566.250, 21.800], ["M9", 566.250, 25.000], ["M9", 566.250, 28.200], ["M9", 566.250, 31.400], ["M9", 553.750, 18.600], ["M9", 553.750, 21.800], ["M9", 553.750, 25.000], ["M9", 553.750, 28.200], ["M9", 553.750, 31.400], ["M9", 16.250, 68.600], ["M9", 16.250, 71.800], ["M9", 16.250, 75.000], ["M9", 16.250, 78.200], ["M9", 16.250, 81.400], ["M9", 3.750, 68.600], ["M9", 3.750, 71.800], ["M9", 3.750, 75.000], ["M9", 3.750, 78.200], ["M9", 3.750, 81.400], ["M9", 66.250, 68.600], ["M9", 66.250, 71.800], ["M9", 66.250, 75.000], ["M9", 66.250, 78.200], ["M9", 66.250, 81.400], ["M9", 53.750, 68.600], ["M9", 53.750, 71.800], ["M9", 53.750, 75.000], ["M9", 53.750, 78.200], ["M9", 53.750, 81.400], ["M9", 116.250, 68.600], ["M9", 116.250, 71.800], ["M9", 116.250, 75.000], ["M9", 116.250, 78.200], ["M9", 116.250, 81.400], ["M9", 103.750, 68.600], ["M9", 103.750, 71.800], ["M9", 103.750, 75.000], ["M9", 103.750, 78.200], ["M9", 103.750, 81.400], ["M9", 166.250, 68.600], ["M9", 166.250, 71.800], ["M9", 166.250, 75.000], ["M9", 166.250, 78.200], ["M9", 166.250, 81.400], ["M9", 153.750, 68.600], ["M9", 153.750, 71.800], ["M9", 153.750, 75.000], ["M9", 153.750, 78.200], ["M9", 153.750, 81.400], ["M9", 216.250, 68.600], ["M9", 216.250, 71.800], ["M9", 216.250, 75.000], ["M9", 216.250, 78.200], ["M9", 216.250, 81.400], ["M9", 203.750, 68.600], ["M9", 203.750, 71.800], ["M9", 203.750, 75.000], ["M9", 203.750, 78.200], ["M9", 203.750, 81.400], ["M9", 266.250, 68.600], ["M9", 266.250, 71.800], ["M9", 266.250, 75.000], ["M9", 266.250, 78.200], ["M9", 266.250, 81.400], ["M9", 253.750, 68.600], ["M9", 253.750, 71.800], ["M9", 253.750, 75.000], ["M9", 253.750, 78.200], ["M9", 253.750, 81.400], ["M9", 316.250, 68.600], ["M9", 316.250, 71.800], ["M9", 316.250, 75.000], ["M9", 316.250, 78.200], ["M9", 316.250, 81.400], ["M9", 303.750, 68.600], ["M9", 303.750, 71.800], ["M9", 303.750, 75.000], ["M9", 303.750, 78.200], ["M9", 303.750, 81.400], ["M9", 366.250, 68.600], ["M9", 366.250, 71.800], ["M9", 366.250, 75.000], ["M9", 366.250, 78.200], ["M9", 366.250, 81.400], ["M9", 353.750, 68.600], ["M9", 353.750, 71.800], ["M9", 353.750, 75.000], ["M9", 353.750, 78.200], ["M9", 353.750, 81.400], ["M9", 416.250, 68.600], ["M9", 416.250, 71.800], ["M9", 416.250, 75.000], ["M9", 416.250, 78.200], ["M9", 416.250, 81.400], ["M9", 403.750, 68.600], ["M9", 403.750, 71.800], ["M9", 403.750, 75.000], ["M9", 403.750, 78.200], ["M9", 403.750, 81.400], ["M9", 466.250, 68.600], ["M9", 466.250, 71.800], ["M9", 466.250, 75.000], ["M9", 466.250, 78.200], ["M9", 466.250, 81.400], ["M9", 453.750, 68.600], ["M9", 453.750, 71.800], ["M9", 453.750, 75.000], ["M9", 453.750, 78.200], ["M9", 453.750, 81.400], ["M9", 516.250, 68.600], ["M9", 516.250, 71.800], ["M9", 516.250, 75.000], ["M9", 516.250, 78.200], ["M9", 516.250, 81.400], ["M9", 503.750, 68.600], ["M9", 503.750, 71.800], ["M9", 503.750, 75.000], ["M9", 503.750, 78.200], ["M9", 503.750, 81.400], ["M9", 566.250, 68.600], ["M9", 566.250, 71.800], ["M9", 566.250, 75.000], ["M9", 566.250, 78.200], ["M9", 566.250, 81.400], ["M9", 553.750, 68.600], ["M9", 553.750, 71.800], ["M9", 553.750, 75.000], ["M9", 553.750, 78.200], ["M9", 553.750, 81.400], ["M9", 16.250, 118.600], ["M9", 16.250, 121.800], ["M9", 16.250, 125.000], ["M9", 16.250, 128.200], ["M9", 16.250, 131.400], ["M9", 3.750, 118.600], ["M9", 3.750, 121.800], ["M9", 3.750, 125.000], ["M9", 3.750, 128.200], ["M9", 3.750, 131.400], ["M9", 66.250, 118.600], ["M9", 66.250, 121.800], ["M9", 66.250, 125.000], ["M9", 66.250, 128.200], ["M9", 66.250, 131.400], ["M9", 53.750, 118.600], ["M9", 53.750, 121.800], ["M9", 53.750, 125.000], ["M9", 53.750, 128.200], ["M9", 53.750, 131.400], ["M9", 116.250, 118.600], ["M9", 116.250, 121.800], ["M9", 116.250, 125.000], ["M9", 116.250, 128.200], ["M9", 116.250, 131.400], ["M9", 103.750, 118.600], ["M9", 103.750, 121.800], ["M9", 103.750, 125.000], ["M9", 103.750, 128.200], ["M9", 103.750, 131.400], ["M9", 166.250, 118.600], ["M9", 166.250, 121.800], ["M9", 166.250, 125.000], ["M9", 166.250, 128.200], ["M9", 166.250, 131.400], ["M9", 153.750, 118.600], ["M9", 153.750, 121.800], ["M9", 153.750, 125.000], ["M9", 153.750, 128.200], ["M9", 153.750, 131.400], ["M9", 216.250, 118.600], ["M9", 216.250, 121.800], ["M9", 216.250, 125.000], ["M9", 216.250, 128.200], ["M9", 216.250, 131.400], ["M9", 203.750, 118.600], ["M9", 203.750, 121.800], ["M9", 203.750, 125.000], ["M9", 203.750, 128.200], ["M9", 203.750, 131.400], ["M9", 266.250, 118.600], ["M9", 266.250, 121.800], ["M9", 266.250, 125.000], ["M9", 266.250, 128.200], ["M9", 266.250, 131.400], ["M9", 253.750, 118.600], ["M9", 253.750, 121.800], ["M9", 253.750, 125.000], ["M9", 253.750, 128.200], ["M9", 253.750, 131.400], ["M9", 316.250, 118.600], ["M9", 316.250, 121.800], ["M9", 316.250, 125.000], ["M9", 316.250, 128.200], ["M9", 316.250, 131.400], ["M9", 303.750, 118.600], ["M9", 303.750, 121.800], ["M9", 303.750, 125.000], ["M9", 303.750, 128.200], ["M9", 303.750, 131.400], ["M9", 366.250, 118.600], ["M9", 366.250, 121.800], ["M9", 366.250, 125.000], ["M9", 366.250, 128.200], ["M9", 366.250, 131.400], ["M9", 353.750, 118.600], ["M9", 353.750, 121.800], ["M9", 353.750, 125.000], ["M9", 353.750, 128.200], ["M9", 353.750, 131.400], ["M9", 416.250, 118.600], ["M9", 416.250, 121.800], ["M9", 416.250, 125.000], ["M9", 416.250, 128.200], ["M9", 416.250, 131.400], ["M9", 403.750, 118.600], ["M9", 403.750, 121.800], ["M9", 403.750, 125.000], ["M9", 403.750, 128.200], ["M9", 403.750, 131.400], ["M9", 466.250, 118.600], ["M9", 466.250, 121.800], ["M9", 466.250, 125.000], ["M9", 466.250, 128.200], ["M9", 466.250, 131.400], ["M9", 453.750, 118.600], ["M9", 453.750, 121.800], ["M9", 453.750, 125.000], ["M9", 453.750, 128.200], ["M9", 453.750, 131.400], ["M9", 516.250, 118.600], ["M9", 516.250, 121.800], ["M9", 516.250, 125.000], ["M9", 516.250, 128.200], ["M9", 516.250, 131.400], ["M9", 503.750, 118.600], ["M9", 503.750, 121.800], ["M9", 503.750, 125.000], ["M9", 503.750, 128.200], ["M9", 503.750, 131.400], ["M9", 566.250, 118.600], ["M9", 566.250, 121.800], ["M9", 566.250, 125.000], ["M9", 566.250, 128.200], ["M9", 566.250, 131.400], ["M9", 553.750, 118.600], ["M9", 553.750, 121.800], ["M9", 553.750, 125.000], ["M9", 553.750, 128.200], ["M9", 553.750, 131.400], ["M9", 16.250, 168.600], ["M9", 16.250, 171.800], ["M9", 16.250, 175.000], ["M9", 16.250, 178.200], ["M9", 16.250, 181.400], ["M9", 3.750, 168.600], ["M9", 3.750, 171.800], ["M9", 3.750, 175.000], ["M9", 3.750, 178.200], ["M9", 3.750, 181.400], ["M9", 66.250, 168.600], ["M9", 66.250, 171.800], ["M9", 66.250, 175.000], ["M9", 66.250, 178.200], ["M9", 66.250, 181.400], ["M9", 53.750, 168.600], ["M9", 53.750, 171.800], ["M9", 53.750, 175.000], ["M9", 53.750, 178.200], ["M9", 53.750, 181.400], ["M9", 116.250, 168.600], ["M9", 116.250, 171.800], ["M9", 116.250, 175.000], ["M9", 116.250, 178.200], ["M9", 116.250, 181.400], ["M9", 103.750, 168.600], ["M9", 103.750, 171.800], ["M9", 103.750, 175.000], ["M9", 103.750, 178.200], ["M9", 103.750, 181.400], ["M9", 166.250, 168.600], ["M9", 166.250, 171.800], ["M9", 166.250, 175.000], ["M9", 166.250, 178.200], ["M9", 166.250, 181.400], ["M9", 153.750, 168.600], ["M9", 153.750, 171.800], ["M9", 153.750, 175.000], ["M9", 153.750, 178.200], ["M9", 153.750, 181.400], ["M9", 216.250, 168.600], ["M9", 216.250, 171.800], ["M9", 216.250, 175.000], ["M9", 216.250, 178.200], ["M9", 216.250, 181.400], ["M9", 203.750, 168.600], ["M9", 203.750, 171.800], ["M9", 203.750, 175.000], ["M9", 203.750, 178.200], ["M9", 203.750, 181.400], ["M9", 266.250, 168.600], ["M9", 266.250, 171.800], ["M9", 266.250, 175.000], ["M9", 266.250, 178.200], ["M9", 266.250, 181.400], ["M9", 253.750, 168.600], ["M9", 253.750, 171.800], ["M9", 253.750, 175.000], ["M9", 253.750, 178.200], ["M9", 253.750, 181.400], ["M9", 316.250, 168.600], ["M9", 316.250, 171.800], ["M9", 316.250, 175.000], ["M9", 316.250, 178.200], ["M9", 316.250, 181.400], ["M9", 303.750, 168.600], ["M9", 303.750, 171.800], ["M9", 303.750, 175.000], ["M9", 303.750, 178.200], ["M9", 303.750, 181.400], ["M9", 366.250, 168.600], ["M9", 366.250, 171.800], ["M9", 366.250, 175.000], ["M9", 366.250, 178.200], ["M9", 366.250, 181.400], ["M9", 353.750, 168.600], ["M9", 353.750, 171.800], ["M9", 353.750, 175.000], ["M9", 353.750, 178.200], ["M9", 353.750, 181.400], ["M9", 416.250, 168.600], ["M9", 416.250, 171.800], ["M9", 416.250, 175.000], ["M9", 416.250, 178.200], ["M9", 416.250, 181.400], ["M9", 403.750, 168.600], ["M9", 403.750, 171.800], ["M9", 403.750, 175.000], ["M9", 403.750, 178.200], ["M9", 403.750, 181.400], ["M9", 466.250, 168.600], ["M9", 466.250, 171.800], ["M9", 466.250, 175.000], ["M9", 466.250, 178.200], ["M9", 466.250, 181.400], ["M9", 453.750, 168.600], ["M9", 453.750, 171.800], ["M9", 453.750, 175.000], ["M9", 453.750, 178.200], ["M9", 453.750, 181.400], ["M9", 516.250, 168.600], ["M9", 516.250, 171.800], ["M9", 516.250, 175.000], ["M9", 516.250, 178.200], ["M9", 516.250, 181.400], ["M9", 503.750, 168.600], ["M9", 503.750, 171.800], ["M9", 503.750, 175.000], ["M9", 503.750, 178.200], ["M9", 503.750, 181.400], ["M9", 566.250, 168.600], ["M9", 566.250, 171.800], ["M9", 566.250, 175.000], ["M9", 566.250, 178.200], ["M9", 566.250, 181.400], ["M9", 553.750, 168.600], ["M9", 553.750, 171.800], ["M9", 553.750, 175.000], ["M9", 553.750, 178.200], ["M9", 553.750, 181.400], ["M9", 16.250, 218.600], ["M9", 16.250, 221.800], ["M9", 16.250, 225.000], ["M9", 16.250, 228.200], ["M9", 16.250, 231.400], ["M9", 3.750, 218.600], ["M9", 3.750, 221.800], ["M9", 3.750, 225.000], ["M9", 3.750, 228.200], ["M9", 3.750, 231.400], ["M9", 66.250, 218.600], ["M9", 66.250, 221.800], ["M9", 66.250, 225.000], ["M9", 66.250, 228.200], ["M9", 66.250, 231.400], ["M9", 53.750, 218.600], ["M9", 53.750, 221.800], ["M9", 53.750, 225.000], ["M9", 53.750, 228.200], ["M9", 53.750, 231.400], ["M9", 116.250, 218.600], ["M9", 116.250, 221.800], ["M9", 116.250, 225.000], ["M9", 116.250, 228.200], ["M9", 116.250, 231.400], ["M9", 103.750, 218.600], ["M9", 103.750, 221.800], ["M9", 103.750, 225.000], ["M9", 103.750, 228.200], ["M9", 103.750, 231.400], ["M9", 166.250, 218.600], ["M9", 166.250, 221.800], ["M9", 166.250, 225.000], ["M9", 166.250, 228.200], ["M9", 166.250, 231.400], ["M9", 153.750, 218.600], ["M9", 153.750, 221.800], ["M9", 153.750, 225.000], ["M9", 153.750, 228.200], ["M9", 153.750, 231.400], ["M9", 216.250, 218.600], ["M9", 216.250, 221.800], ["M9", 216.250, 225.000], ["M9", 216.250, 228.200], ["M9", 216.250, 231.400], ["M9", 203.750, 218.600], ["M9", 203.750, 221.800], ["M9", 203.750, 225.000], ["M9", 203.750, 228.200], ["M9", 203.750, 231.400], ["M9", 266.250, 218.600], ["M9", 266.250, 221.800], ["M9", 266.250, 225.000], ["M9", 266.250, 228.200], ["M9", 266.250, 231.400], ["M9", 253.750, 218.600], ["M9", 253.750, 221.800], ["M9", 253.750, 225.000], ["M9", 253.750, 228.200], ["M9", 253.750, 231.400], ["M9", 316.250, 218.600], ["M9", 316.250, 221.800], ["M9", 316.250, 225.000], ["M9", 316.250, 228.200], ["M9", 316.250, 231.400], ["M9", 303.750, 218.600], ["M9", 303.750, 221.800], ["M9", 303.750, 225.000], ["M9", 303.750, 228.200], ["M9", 303.750, 231.400], ["M9", 366.250, 218.600], ["M9", 366.250, 221.800], ["M9", 366.250, 225.000], ["M9", 366.250, 228.200], ["M9", 366.250, 231.400], ["M9", 353.750, 218.600], ["M9", 353.750, 221.800], ["M9", 353.750, 225.000], ["M9", 353.750, 228.200], ["M9", 353.750, 231.400], ["M9", 416.250, 218.600], ["M9", 416.250, 221.800], ["M9", 416.250, 225.000], ["M9", 416.250, 228.200], ["M9", 416.250, 231.400], ["M9", 403.750, 218.600], ["M9", 403.750, 221.800], ["M9", 403.750, 225.000], ["M9", 403.750, 228.200], ["M9", 403.750, 231.400], ["M9", 466.250, 218.600], ["M9", 466.250, 221.800], ["M9", 466.250, 225.000], ["M9", 466.250, 228.200], ["M9", 466.250, 231.400], ["M9", 453.750, 218.600], ["M9", 453.750, 221.800], ["M9", 453.750, 225.000], ["M9", 453.750, 228.200], ["M9", 453.750, 231.400], ["M9", 516.250, 218.600], ["M9", 516.250, 221.800], ["M9", 516.250, 225.000], ["M9", 516.250, 228.200], ["M9", 516.250, 231.400], ["M9", 503.750, 218.600], ["M9", 503.750, 221.800], ["M9", 503.750, 225.000], ["M9", 503.750, 228.200], ["M9", 503.750, 231.400], ["M9", 566.250, 218.600], ["M9", 566.250, 221.800], ["M9", 566.250, 225.000], ["M9", 566.250, 228.200], ["M9", 566.250, 231.400], ["M9", 553.750, 218.600], ["M9", 553.750, 221.800], ["M9", 553.750, 225.000], ["M9", 553.750, 228.200], ["M9", 553.750, 231.400], ["M9", 16.250, 268.600], ["M9", 16.250, 271.800], ["M9", 16.250, 275.000], ["M9", 16.250, 278.200], ["M9", 16.250, 281.400], ["M9", 3.750, 268.600], ["M9", 3.750, 271.800], ["M9", 3.750, 275.000], ["M9", 3.750, 278.200], ["M9", 3.750, 281.400], ["M9", 66.250, 268.600], ["M9", 66.250, 271.800], ["M9", 66.250, 275.000], ["M9", 66.250, 278.200], ["M9", 66.250, 281.400], ["M9", 53.750, 268.600], ["M9", 53.750, 271.800], ["M9", 53.750, 275.000], ["M9", 53.750, 278.200], ["M9", 53.750, 281.400], ["M9", 116.250, 268.600], ["M9", 116.250, 271.800], ["M9", 116.250, 275.000], ["M9", 116.250, 278.200], ["M9", 116.250, 281.400], ["M9", 103.750, 268.600], ["M9", 103.750, 271.800], ["M9", 103.750, 275.000], ["M9", 103.750, 278.200], ["M9", 103.750, 281.400], ["M9", 166.250, 268.600], ["M9", 166.250, 271.800], ["M9", 166.250, 275.000], ["M9", 166.250, 278.200], ["M9", 166.250, 281.400], ["M9", 153.750, 268.600], ["M9", 153.750, 271.800], ["M9", 153.750, 275.000], ["M9", 153.750, 278.200], ["M9", 153.750, 281.400], ["M9", 216.250, 268.600], ["M9", 216.250, 271.800], ["M9", 216.250, 275.000], ["M9", 216.250, 278.200], ["M9", 216.250, 281.400], ["M9", 203.750, 268.600], ["M9", 203.750, 271.800], ["M9", 203.750, 275.000], ["M9", 203.750, 278.200], ["M9", 203.750, 281.400], ["M9", 266.250, 268.600], ["M9", 266.250, 271.800], ["M9", 266.250, 275.000], ["M9", 266.250, 278.200], ["M9", 266.250, 281.400], ["M9", 253.750, 268.600], ["M9", 253.750, 271.800], ["M9", 253.750, 275.000], ["M9", 253.750, 278.200], ["M9", 253.750, 281.400], ["M9", 316.250, 268.600], ["M9", 316.250, 271.800], ["M9", 316.250, 275.000], ["M9", 316.250, 278.200], ["M9", 316.250, 281.400], ["M9", 303.750, 268.600], ["M9", 303.750, 271.800], ["M9", 303.750, 275.000], ["M9", 303.750, 278.200], ["M9", 303.750, 281.400], ["M9", 366.250, 268.600], ["M9", 366.250, 271.800], ["M9", 366.250, 275.000], ["M9", 366.250, 278.200], ["M9", 366.250, 281.400], ["M9", 353.750, 268.600], ["M9", 353.750, 271.800], ["M9", 353.750, 275.000], ["M9", 353.750, 278.200], ["M9", 353.750, 281.400], ["M9", 416.250, 268.600], ["M9", 416.250, 271.800], ["M9", 416.250, 275.000], ["M9", 416.250, 278.200], ["M9", 416.250, 281.400], ["M9", 403.750, 268.600], ["M9", 403.750, 271.800], ["M9", 403.750, 275.000], ["M9", 403.750, 278.200], ["M9", 403.750, 281.400], ["M9", 466.250, 268.600], ["M9", 466.250, 271.800], ["M9", 466.250, 275.000], ["M9", 466.250, 278.200], ["M9", 466.250, 281.400], ["M9", 453.750, 268.600], ["M9", 453.750, 271.800], ["M9", 453.750, 275.000], ["M9", 453.750, 278.200], ["M9", 453.750, 281.400], ["M9", 516.250, 268.600], ["M9", 516.250, 271.800], ["M9", 516.250, 275.000], ["M9", 516.250, 278.200], ["M9", 516.250, 281.400], ["M9", 503.750, 268.600], ["M9", 503.750, 271.800], ["M9", 503.750, 275.000], ["M9", 503.750, 278.200], ["M9", 503.750, 281.400], ["M9", 566.250, 268.600], ["M9", 566.250, 271.800], ["M9", 566.250, 275.000], ["M9", 566.250, 278.200], ["M9", 566.250, 281.400], ["M9", 553.750, 268.600], ["M9", 553.750, 271.800], ["M9", 553.750, 275.000], ["M9", 553.750, 278.200], ["M9", 553.750, 281.400], ["M9", 16.250, 318.600], ["M9", 16.250, 321.800], ["M9", 16.250, 325.000], ["M9", 16.250, 328.200], ["M9", 16.250, 331.400], ["M9", 3.750, 318.600], ["M9", 3.750, 321.800], ["M9", 3.750, 325.000], ["M9", 3.750, 328.200], ["M9", 3.750, 331.400], ["M9", 66.250, 318.600], ["M9", 66.250, 321.800], ["M9", 66.250, 325.000], ["M9", 66.250, 328.200], ["M9", 66.250, 331.400], ["M9", 53.750, 318.600], ["M9", 53.750, 321.800], ["M9", 53.750, 325.000], ["M9", 53.750, 328.200], ["M9", 53.750, 331.400], ["M9", 116.250, 318.600], ["M9", 116.250, 321.800], ["M9", 116.250, 325.000], ["M9", 116.250, 328.200], ["M9", 116.250, 331.400], ["M9", 103.750, 318.600], ["M9", 103.750, 321.800], ["M9", 103.750, 325.000], ["M9", 103.750, 328.200], ["M9", 103.750, 331.400], ["M9", 166.250, 318.600], ["M9", 166.250, 321.800], ["M9", 166.250, 325.000], ["M9", 166.250, 328.200], ["M9", 166.250, 331.400], ["M9", 153.750, 318.600], ["M9", 153.750, 321.800], ["M9", 153.750, 325.000], ["M9", 153.750, 328.200], ["M9", 153.750, 331.400], ["M9", 216.250, 318.600], ["M9", 216.250, 321.800], ["M9", 216.250, 325.000], ["M9", 216.250, 328.200], ["M9", 216.250, 331.400], ["M9", 203.750, 318.600], ["M9", 203.750, 321.800], ["M9", 203.750, 325.000], ["M9", 203.750, 328.200], ["M9", 203.750, 331.400], ["M9", 266.250, 318.600], ["M9", 266.250, 321.800], ["M9", 266.250, 325.000], ["M9", 266.250, 328.200], ["M9", 266.250, 331.400], ["M9", 253.750, 318.600], ["M9", 253.750, 321.800], ["M9", 253.750, 325.000], ["M9", 253.750, 328.200], ["M9", 253.750, 331.400], ["M9", 316.250, 318.600], ["M9", 316.250, 321.800], ["M9", 316.250, 325.000], ["M9", 316.250, 328.200], ["M9", 316.250, 331.400], ["M9", 303.750, 318.600], ["M9", 303.750, 321.800], ["M9", 303.750, 325.000], ["M9", 303.750, 328.200], ["M9", 303.750, 331.400], ["M9", 366.250, 318.600], ["M9", 366.250, 321.800], ["M9", 366.250, 325.000], ["M9", 366.250, 328.200], ["M9", 366.250, 331.400], ["M9", 353.750, 318.600], ["M9", 353.750, 321.800], ["M9", 353.750, 325.000], ["M9", 353.750, 328.200], ["M9", 353.750, 331.400], ["M9", 416.250, 318.600], ["M9", 416.250, 321.800], ["M9", 416.250, 325.000], ["M9", 416.250, 328.200], ["M9", 416.250, 331.400], ["M9", 403.750, 318.600], ["M9", 403.750, 321.800], ["M9", 403.750, 325.000], ["M9", 403.750, 328.200], ["M9", 403.750, 331.400], ["M9", 466.250, 318.600], ["M9", 466.250, 321.800], ["M9", 466.250, 325.000], ["M9", 466.250, 328.200], ["M9", 466.250, 331.400], ["M9", 453.750, 318.600], ["M9", 453.750, 321.800], ["M9", 453.750, 325.000], ["M9", 453.750, 328.200], ["M9", 453.750, 331.400], ["M9", 516.250, 318.600], ["M9", 516.250, 321.800], ["M9", 516.250, 325.000], ["M9", 516.250, 328.200], ["M9", 516.250, 331.400], ["M9", 503.750, 318.600], ["M9", 503.750, 321.800], ["M9", 503.750, 325.000], ["M9", 503.750, 328.200], ["M9", 503.750, 331.400], ["M9", 566.250, 318.600], ["M9", 566.250, 321.800], ["M9", 566.250, 325.000], ["M9", 566.250, 328.200], ["M9", 566.250, 331.400], ["M9", 553.750, 318.600], ["M9", 553.750, 321.800], ["M9", 553.750, 325.000], ["M9", 553.750, 328.200], ["M9", 553.750, 331.400]]
# ir-sources end
