# ----------------------------------------------------------------------------
# cmb_cache.bumps_compact.toml
# Top IR sources of release 1.2's compact die
# ----------------------------------------------------------------------------

[power]

# Bump pads of each rail on a 50 um array laid out over the compact die, the
# VSS array half a pitch off the VDD one, each pad feeding the M9 straps of
# its rail under it, as the specification gives them
# ir-sources begin: written by scripts/ir_sources.py, do not edit
sources.VDD = [["M9", 41.250, 43.600], ["M9", 41.250, 46.800], ["M9", 41.250, 50.000], ["M9", 41.250, 53.200], ["M9", 41.250, 56.400], ["M9", 35.000, 43.600], ["M9", 35.000, 46.800], ["M9", 35.000, 50.000], ["M9", 35.000, 53.200], ["M9", 35.000, 56.400], ["M9", 28.750, 43.600], ["M9", 28.750, 46.800], ["M9", 28.750, 50.000], ["M9", 28.750, 53.200], ["M9", 28.750, 56.400], ["M9", 91.250, 43.600], ["M9", 91.250, 46.800], ["M9", 91.250, 50.000], ["M9", 91.250, 53.200], ["M9", 91.250, 56.400], ["M9", 85.000, 43.600], ["M9", 85.000, 46.800], ["M9", 85.000, 50.000], ["M9", 85.000, 53.200], ["M9", 85.000, 56.400], ["M9", 78.750, 43.600], ["M9", 78.750, 46.800], ["M9", 78.750, 50.000], ["M9", 78.750, 53.200], ["M9", 78.750, 56.400], ["M9", 141.250, 43.600], ["M9", 141.250, 46.800], ["M9", 141.250, 50.000], ["M9", 141.250, 53.200], ["M9", 141.250, 56.400], ["M9", 135.000, 43.600], ["M9", 135.000, 46.800], ["M9", 135.000, 50.000], ["M9", 135.000, 53.200], ["M9", 135.000, 56.400], ["M9", 128.750, 43.600], ["M9", 128.750, 46.800], ["M9", 128.750, 50.000], ["M9", 128.750, 53.200], ["M9", 128.750, 56.400], ["M9", 191.250, 43.600], ["M9", 191.250, 46.800], ["M9", 191.250, 50.000], ["M9", 191.250, 53.200], ["M9", 191.250, 56.400], ["M9", 185.000, 43.600], ["M9", 185.000, 46.800], ["M9", 185.000, 50.000], ["M9", 185.000, 53.200], ["M9", 185.000, 56.400], ["M9", 178.750, 43.600], ["M9", 178.750, 46.800], ["M9", 178.750, 50.000], ["M9", 178.750, 53.200], ["M9", 178.750, 56.400], ["M9", 241.250, 43.600], ["M9", 241.250, 46.800], ["M9", 241.250, 50.000], ["M9", 241.250, 53.200], ["M9", 241.250, 56.400], ["M9", 235.000, 43.600], ["M9", 235.000, 46.800], ["M9", 235.000, 50.000], ["M9", 235.000, 53.200], ["M9", 235.000, 56.400], ["M9", 228.750, 43.600], ["M9", 228.750, 46.800], ["M9", 228.750, 50.000], ["M9", 228.750, 53.200], ["M9", 228.750, 56.400], ["M9", 291.250, 43.600], ["M9", 291.250, 46.800], ["M9", 291.250, 50.000], ["M9", 291.250, 53.200], ["M9", 291.250, 56.400], ["M9", 285.000, 43.600], ["M9", 285.000, 46.800], ["M9", 285.000, 50.000], ["M9", 285.000, 53.200], ["M9", 285.000, 56.400], ["M9", 278.750, 43.600], ["M9", 278.750, 46.800], ["M9", 278.750, 50.000], ["M9", 278.750, 53.200], ["M9", 278.750, 56.400], ["M9", 341.250, 43.600], ["M9", 341.250, 46.800], ["M9", 341.250, 50.000], ["M9", 341.250, 53.200], ["M9", 341.250, 56.400], ["M9", 335.000, 43.600], ["M9", 335.000, 46.800], ["M9", 335.000, 50.000], ["M9", 335.000, 53.200], ["M9", 335.000, 56.400], ["M9", 328.750, 43.600], ["M9", 328.750, 46.800], ["M9", 328.750, 50.000], ["M9", 328.750, 53.200], ["M9", 328.750, 56.400], ["M9", 391.250, 43.600], ["M9", 391.250, 46.800], ["M9", 391.250, 50.000], ["M9", 391.250, 53.200], ["M9", 391.250, 56.400], ["M9", 385.000, 43.600], ["M9", 385.000, 46.800], ["M9", 385.000, 50.000], ["M9", 385.000, 53.200], ["M9", 385.000, 56.400], ["M9", 378.750, 43.600], ["M9", 378.750, 46.800], ["M9", 378.750, 50.000], ["M9", 378.750, 53.200], ["M9", 378.750, 56.400], ["M9", 441.250, 43.600], ["M9", 441.250, 46.800], ["M9", 441.250, 50.000], ["M9", 441.250, 53.200], ["M9", 441.250, 56.400], ["M9", 435.000, 43.600], ["M9", 435.000, 46.800], ["M9", 435.000, 50.000], ["M9", 435.000, 53.200], ["M9", 435.000, 56.400], ["M9", 428.750, 43.600], ["M9", 428.750, 46.800], ["M9", 428.750, 50.000], ["M9", 428.750, 53.200], ["M9", 428.750, 56.400], ["M9", 491.250, 43.600], ["M9", 491.250, 46.800], ["M9", 491.250, 50.000], ["M9", 491.250, 53.200], ["M9", 491.250, 56.400], ["M9", 485.000, 43.600], ["M9", 485.000, 46.800], ["M9", 485.000, 50.000], ["M9", 485.000, 53.200], ["M9", 485.000, 56.400], ["M9", 478.750, 43.600], ["M9", 478.750, 46.800], ["M9", 478.750, 50.000], ["M9", 478.750, 53.200], ["M9", 478.750, 56.400], ["M9", 541.250, 43.600], ["M9", 541.250, 46.800], ["M9", 541.250, 50.000], ["M9", 541.250, 53.200], ["M9", 541.250, 56.400], ["M9", 535.000, 43.600], ["M9", 535.000, 46.800], ["M9", 535.000, 50.000], ["M9", 535.000, 53.200], ["M9", 535.000, 56.400], ["M9", 528.750, 43.600], ["M9", 528.750, 46.800], ["M9", 528.750, 50.000], ["M9", 528.750, 53.200], ["M9", 528.750, 56.400], ["M9", 591.250, 43.600], ["M9", 591.250, 46.800], ["M9", 591.250, 50.000], ["M9", 591.250, 53.200], ["M9", 591.250, 56.400], ["M9", 585.000, 43.600], ["M9", 585.000, 46.800], ["M9", 585.000, 50.000], ["M9", 585.000, 53.200], ["M9", 585.000, 56.400], ["M9", 578.750, 43.600], ["M9", 578.750, 46.800], ["M9", 578.750, 50.000], ["M9", 578.750, 53.200], ["M9", 578.750, 56.400], ["M9", 41.250, 93.600], ["M9", 41.250, 96.800], ["M9", 41.250, 100.000], ["M9", 41.250, 103.200], ["M9", 41.250, 106.400], ["M9", 35.000, 93.600], ["M9", 35.000, 96.800], ["M9", 35.000, 100.000], ["M9", 35.000, 103.200], ["M9", 35.000, 106.400], ["M9", 28.750, 93.600], ["M9", 28.750, 96.800], ["M9", 28.750, 100.000], ["M9", 28.750, 103.200], ["M9", 28.750, 106.400], ["M9", 91.250, 93.600], ["M9", 91.250, 96.800], ["M9", 91.250, 100.000], ["M9", 91.250, 103.200], ["M9", 91.250, 106.400], ["M9", 85.000, 93.600], ["M9", 85.000, 96.800], ["M9", 85.000, 100.000], ["M9", 85.000, 103.200], ["M9", 85.000, 106.400], ["M9", 78.750, 93.600], ["M9", 78.750, 96.800], ["M9", 78.750, 100.000], ["M9", 78.750, 103.200], ["M9", 78.750, 106.400], ["M9", 141.250, 93.600], ["M9", 141.250, 96.800], ["M9", 141.250, 100.000], ["M9", 141.250, 103.200], ["M9", 141.250, 106.400], ["M9", 135.000, 93.600], ["M9", 135.000, 96.800], ["M9", 135.000, 100.000], ["M9", 135.000, 103.200], ["M9", 135.000, 106.400], ["M9", 128.750, 93.600], ["M9", 128.750, 96.800], ["M9", 128.750, 100.000], ["M9", 128.750, 103.200], ["M9", 128.750, 106.400], ["M9", 191.250, 93.600], ["M9", 191.250, 96.800], ["M9", 191.250, 100.000], ["M9", 191.250, 103.200], ["M9", 191.250, 106.400], ["M9", 185.000, 93.600], ["M9", 185.000, 96.800], ["M9", 185.000, 100.000], ["M9", 185.000, 103.200], ["M9", 185.000, 106.400], ["M9", 178.750, 93.600], ["M9", 178.750, 96.800], ["M9", 178.750, 100.000], ["M9", 178.750, 103.200], ["M9", 178.750, 106.400], ["M9", 241.250, 93.600], ["M9", 241.250, 96.800], ["M9", 241.250, 100.000], ["M9", 241.250, 103.200], ["M9", 241.250, 106.400], ["M9", 235.000, 93.600], ["M9", 235.000, 96.800], ["M9", 235.000, 100.000], ["M9", 235.000, 103.200], ["M9", 235.000, 106.400], ["M9", 228.750, 93.600], ["M9", 228.750, 96.800], ["M9", 228.750, 100.000], ["M9", 228.750, 103.200], ["M9", 228.750, 106.400], ["M9", 291.250, 93.600], ["M9", 291.250, 96.800], ["M9", 291.250, 100.000], ["M9", 291.250, 103.200], ["M9", 291.250, 106.400], ["M9", 285.000, 93.600], ["M9", 285.000, 96.800], ["M9", 285.000, 100.000], ["M9", 285.000, 103.200], ["M9", 285.000, 106.400], ["M9", 278.750, 93.600], ["M9", 278.750, 96.800], ["M9", 278.750, 100.000], ["M9", 278.750, 103.200], ["M9", 278.750, 106.400], ["M9", 341.250, 93.600], ["M9", 341.250, 96.800], ["M9", 341.250, 100.000], ["M9", 341.250, 103.200], ["M9", 341.250, 106.400], ["M9", 335.000, 93.600], ["M9", 335.000, 96.800], ["M9", 335.000, 100.000], ["M9", 335.000, 103.200], ["M9", 335.000, 106.400], ["M9", 328.750, 93.600], ["M9", 328.750, 96.800], ["M9", 328.750, 100.000], ["M9", 328.750, 103.200], ["M9", 328.750, 106.400], ["M9", 391.250, 93.600], ["M9", 391.250, 96.800], ["M9", 391.250, 100.000], ["M9", 391.250, 103.200], ["M9", 391.250, 106.400], ["M9", 385.000, 93.600], ["M9", 385.000, 96.800], ["M9", 385.000, 100.000], ["M9", 385.000, 103.200], ["M9", 385.000, 106.400], ["M9", 378.750, 93.600], ["M9", 378.750, 96.800], ["M9", 378.750, 100.000], ["M9", 378.750, 103.200], ["M9", 378.750, 106.400], ["M9", 441.250, 93.600], ["M9", 441.250, 96.800], ["M9", 441.250, 100.000], ["M9", 441.250, 103.200], ["M9", 441.250, 106.400], ["M9", 435.000, 93.600], ["M9", 435.000, 96.800], ["M9", 435.000, 100.000], ["M9", 435.000, 103.200], ["M9", 435.000, 106.400], ["M9", 428.750, 93.600], ["M9", 428.750, 96.800], ["M9", 428.750, 100.000], ["M9", 428.750, 103.200], ["M9", 428.750, 106.400], ["M9", 491.250, 93.600], ["M9", 491.250, 96.800], ["M9", 491.250, 100.000], ["M9", 491.250, 103.200], ["M9", 491.250, 106.400], ["M9", 485.000, 93.600], ["M9", 485.000, 96.800], ["M9", 485.000, 100.000], ["M9", 485.000, 103.200], ["M9", 485.000, 106.400], ["M9", 478.750, 93.600], ["M9", 478.750, 96.800], ["M9", 478.750, 100.000], ["M9", 478.750, 103.200], ["M9", 478.750, 106.400], ["M9", 541.250, 93.600], ["M9", 541.250, 96.800], ["M9", 541.250, 100.000], ["M9", 541.250, 103.200], ["M9", 541.250, 106.400], ["M9", 535.000, 93.600], ["M9", 535.000, 96.800], ["M9", 535.000, 100.000], ["M9", 535.000, 103.200], ["M9", 535.000, 106.400], ["M9", 528.750, 93.600], ["M9", 528.750, 96.800], ["M9", 528.750, 100.000], ["M9", 528.750, 103.200], ["M9", 528.750, 106.400], ["M9", 591.250, 93.600], ["M9", 591.250, 96.800], ["M9", 591.250, 100.000], ["M9", 591.250, 103.200], ["M9", 591.250, 106.400], ["M9", 585.000, 93.600], ["M9", 585.000, 96.800], ["M9", 585.000, 100.000], ["M9", 585.000, 103.200], ["M9", 585.000, 106.400], ["M9", 578.750, 93.600], ["M9", 578.750, 96.800], ["M9", 578.750, 100.000], ["M9", 578.750, 103.200], ["M9", 578.750, 106.400], ["M9", 41.250, 143.600], ["M9", 41.250, 146.800], ["M9", 41.250, 150.000], ["M9", 41.250, 153.200], ["M9", 41.250, 156.400], ["M9", 35.000, 143.600], ["M9", 35.000, 146.800], ["M9", 35.000, 150.000], ["M9", 35.000, 153.200], ["M9", 35.000, 156.400], ["M9", 28.750, 143.600], ["M9", 28.750, 146.800], ["M9", 28.750, 150.000], ["M9", 28.750, 153.200], ["M9", 28.750, 156.400], ["M9", 91.250, 143.600], ["M9", 91.250, 146.800], ["M9", 91.250, 150.000], ["M9", 91.250, 153.200], ["M9", 91.250, 156.400], ["M9", 85.000, 143.600], ["M9", 85.000, 146.800], ["M9", 85.000, 150.000], ["M9", 85.000, 153.200], ["M9", 85.000, 156.400], ["M9", 78.750, 143.600], ["M9", 78.750, 146.800], ["M9", 78.750, 150.000], ["M9", 78.750, 153.200], ["M9", 78.750, 156.400], ["M9", 141.250, 143.600], ["M9", 141.250, 146.800], ["M9", 141.250, 150.000], ["M9", 141.250, 153.200], ["M9", 141.250, 156.400], ["M9", 135.000, 143.600], ["M9", 135.000, 146.800], ["M9", 135.000, 150.000], ["M9", 135.000, 153.200], ["M9", 135.000, 156.400], ["M9", 128.750, 143.600], ["M9", 128.750, 146.800], ["M9", 128.750, 150.000], ["M9", 128.750, 153.200], ["M9", 128.750, 156.400], ["M9", 191.250, 143.600], ["M9", 191.250, 146.800], ["M9", 191.250, 150.000], ["M9", 191.250, 153.200], ["M9", 191.250, 156.400], ["M9", 185.000, 143.600], ["M9", 185.000, 146.800], ["M9", 185.000, 150.000], ["M9", 185.000, 153.200], ["M9", 185.000, 156.400], ["M9", 178.750, 143.600], ["M9", 178.750, 146.800], ["M9", 178.750, 150.000], ["M9", 178.750, 153.200], ["M9", 178.750, 156.400], ["M9", 241.250, 143.600], ["M9", 241.250, 146.800], ["M9", 241.250, 150.000], ["M9", 241.250, 153.200], ["M9", 241.250, 156.400], ["M9", 235.000, 143.600], ["M9", 235.000, 146.800], ["M9", 235.000, 150.000], ["M9", 235.000, 153.200], ["M9", 235.000, 156.400], ["M9", 228.750, 143.600], ["M9", 228.750, 146.800], ["M9", 228.750, 150.000], ["M9", 228.750, 153.200], ["M9", 228.750, 156.400], ["M9", 291.250, 143.600], ["M9", 291.250, 146.800], ["M9", 291.250, 150.000], ["M9", 291.250, 153.200], ["M9", 291.250, 156.400], ["M9", 285.000, 143.600], ["M9", 285.000, 146.800], ["M9", 285.000, 150.000], ["M9", 285.000, 153.200], ["M9", 285.000, 156.400], ["M9", 278.750, 143.600], ["M9", 278.750, 146.800], ["M9", 278.750, 150.000], ["M9", 278.750, 153.200], ["M9", 278.750, 156.400], ["M9", 341.250, 143.600], ["M9", 341.250, 146.800], ["M9", 341.250, 150.000], ["M9", 341.250, 153.200], ["M9", 341.250, 156.400], ["M9", 335.000, 143.600], ["M9", 335.000, 146.800], ["M9", 335.000, 150.000], ["M9", 335.000, 153.200], ["M9", 335.000, 156.400], ["M9", 328.750, 143.600], ["M9", 328.750, 146.800], ["M9", 328.750, 150.000], ["M9", 328.750, 153.200], ["M9", 328.750, 156.400], ["M9", 391.250, 143.600], ["M9", 391.250, 146.800], ["M9", 391.250, 150.000], ["M9", 391.250, 153.200], ["M9", 391.250, 156.400], ["M9", 385.000, 143.600], ["M9", 385.000, 146.800], ["M9", 385.000, 150.000], ["M9", 385.000, 153.200], ["M9", 385.000, 156.400], ["M9", 378.750, 143.600], ["M9", 378.750, 146.800], ["M9", 378.750, 150.000], ["M9", 378.750, 153.200], ["M9", 378.750, 156.400], ["M9", 441.250, 143.600], ["M9", 441.250, 146.800], ["M9", 441.250, 150.000], ["M9", 441.250, 153.200], ["M9", 441.250, 156.400], ["M9", 435.000, 143.600], ["M9", 435.000, 146.800], ["M9", 435.000, 150.000], ["M9", 435.000, 153.200], ["M9", 435.000, 156.400], ["M9", 428.750, 143.600], ["M9", 428.750, 146.800], ["M9", 428.750, 150.000], ["M9", 428.750, 153.200], ["M9", 428.750, 156.400], ["M9", 491.250, 143.600], ["M9", 491.250, 146.800], ["M9", 491.250, 150.000], ["M9", 491.250, 153.200], ["M9", 491.250, 156.400], ["M9", 485.000, 143.600], ["M9", 485.000, 146.800], ["M9", 485.000, 150.000], ["M9", 485.000, 153.200], ["M9", 485.000, 156.400], ["M9", 478.750, 143.600], ["M9", 478.750, 146.800], ["M9", 478.750, 150.000], ["M9", 478.750, 153.200], ["M9", 478.750, 156.400], ["M9", 541.250, 143.600], ["M9", 541.250, 146.800], ["M9", 541.250, 150.000], ["M9", 541.250, 153.200], ["M9", 541.250, 156.400], ["M9", 535.000, 143.600], ["M9", 535.000, 146.800], ["M9", 535.000, 150.000], ["M9", 535.000, 153.200], ["M9", 535.000, 156.400], ["M9", 528.750, 143.600], ["M9", 528.750, 146.800], ["M9", 528.750, 150.000], ["M9", 528.750, 153.200], ["M9", 528.750, 156.400], ["M9", 591.250, 143.600], ["M9", 591.250, 146.800], ["M9", 591.250, 150.000], ["M9", 591.250, 153.200], ["M9", 591.250, 156.400], ["M9", 585.000, 143.600], ["M9", 585.000, 146.800], ["M9", 585.000, 150.000], ["M9", 585.000, 153.200], ["M9", 585.000, 156.400], ["M9", 578.750, 143.600], ["M9", 578.750, 146.800], ["M9", 578.750, 150.000], ["M9", 578.750, 153.200], ["M9", 578.750, 156.400], ["M9", 41.250, 193.600], ["M9", 41.250, 196.800], ["M9", 41.250, 200.000], ["M9", 41.250, 203.200], ["M9", 41.250, 206.400], ["M9", 35.000, 193.600], ["M9", 35.000, 196.800], ["M9", 35.000, 200.000], ["M9", 35.000, 203.200], ["M9", 35.000, 206.400], ["M9", 28.750, 193.600], ["M9", 28.750, 196.800], ["M9", 28.750, 200.000], ["M9", 28.750, 203.200], ["M9", 28.750, 206.400], ["M9", 91.250, 193.600], ["M9", 91.250, 196.800], ["M9", 91.250, 200.000], ["M9", 91.250, 203.200], ["M9", 91.250, 206.400], ["M9", 85.000, 193.600], ["M9", 85.000, 196.800], ["M9", 85.000, 200.000], ["M9", 85.000, 203.200], ["M9", 85.000, 206.400], ["M9", 78.750, 193.600], ["M9", 78.750, 196.800], ["M9", 78.750, 200.000], ["M9", 78.750, 203.200], ["M9", 78.750, 206.400], ["M9", 141.250, 193.600], ["M9", 141.250, 196.800], ["M9", 141.250, 200.000], ["M9", 141.250, 203.200], ["M9", 141.250, 206.400], ["M9", 135.000, 193.600], ["M9", 135.000, 196.800], ["M9", 135.000, 200.000], ["M9", 135.000, 203.200], ["M9", 135.000, 206.400], ["M9", 128.750, 193.600], ["M9", 128.750, 196.800], ["M9", 128.750, 200.000], ["M9", 128.750, 203.200], ["M9", 128.750, 206.400], ["M9", 191.250, 193.600], ["M9", 191.250, 196.800], ["M9", 191.250, 200.000], ["M9", 191.250, 203.200], ["M9", 191.250, 206.400], ["M9", 185.000, 193.600], ["M9", 185.000, 196.800], ["M9", 185.000, 200.000], ["M9", 185.000, 203.200], ["M9", 185.000, 206.400], ["M9", 178.750, 193.600], ["M9", 178.750, 196.800], ["M9", 178.750, 200.000], ["M9", 178.750, 203.200], ["M9", 178.750, 206.400], ["M9", 241.250, 193.600], ["M9", 241.250, 196.800], ["M9", 241.250, 200.000], ["M9", 241.250, 203.200], ["M9", 241.250, 206.400], ["M9", 235.000, 193.600], ["M9", 235.000, 196.800], ["M9", 235.000, 200.000], ["M9", 235.000, 203.200], ["M9", 235.000, 206.400], ["M9", 228.750, 193.600], ["M9", 228.750, 196.800], ["M9", 228.750, 200.000], ["M9", 228.750, 203.200], ["M9", 228.750, 206.400], ["M9", 291.250, 193.600], ["M9", 291.250, 196.800], ["M9", 291.250, 200.000], ["M9", 291.250, 203.200], ["M9", 291.250, 206.400], ["M9", 285.000, 193.600], ["M9", 285.000, 196.800], ["M9", 285.000, 200.000], ["M9", 285.000, 203.200], ["M9", 285.000, 206.400], ["M9", 278.750, 193.600], ["M9", 278.750, 196.800], ["M9", 278.750, 200.000], ["M9", 278.750, 203.200], ["M9", 278.750, 206.400], ["M9", 341.250, 193.600], ["M9", 341.250, 196.800], ["M9", 341.250, 200.000], ["M9", 341.250, 203.200], ["M9", 341.250, 206.400], ["M9", 335.000, 193.600], ["M9", 335.000, 196.800], ["M9", 335.000, 200.000], ["M9", 335.000, 203.200], ["M9", 335.000, 206.400], ["M9", 328.750, 193.600], ["M9", 328.750, 196.800], ["M9", 328.750, 200.000], ["M9", 328.750, 203.200], ["M9", 328.750, 206.400], ["M9", 391.250, 193.600], ["M9", 391.250, 196.800], ["M9", 391.250, 200.000], ["M9", 391.250, 203.200], ["M9", 391.250, 206.400], ["M9", 385.000, 193.600], ["M9", 385.000, 196.800], ["M9", 385.000, 200.000], ["M9", 385.000, 203.200], ["M9", 385.000, 206.400], ["M9", 378.750, 193.600], ["M9", 378.750, 196.800], ["M9", 378.750, 200.000], ["M9", 378.750, 203.200], ["M9", 378.750, 206.400], ["M9", 441.250, 193.600], ["M9", 441.250, 196.800], ["M9", 441.250, 200.000], ["M9", 441.250, 203.200], ["M9", 441.250, 206.400], ["M9", 435.000, 193.600], ["M9", 435.000, 196.800], ["M9", 435.000, 200.000], ["M9", 435.000, 203.200], ["M9", 435.000, 206.400], ["M9", 428.750, 193.600], ["M9", 428.750, 196.800], ["M9", 428.750, 200.000], ["M9", 428.750, 203.200], ["M9", 428.750, 206.400], ["M9", 491.250, 193.600], ["M9", 491.250, 196.800], ["M9", 491.250, 200.000], ["M9", 491.250, 203.200], ["M9", 491.250, 206.400], ["M9", 485.000, 193.600], ["M9", 485.000, 196.800], ["M9", 485.000, 200.000], ["M9", 485.000, 203.200], ["M9", 485.000, 206.400], ["M9", 478.750, 193.600], ["M9", 478.750, 196.800], ["M9", 478.750, 200.000], ["M9", 478.750, 203.200], ["M9", 478.750, 206.400], ["M9", 541.250, 193.600], ["M9", 541.250, 196.800], ["M9", 541.250, 200.000], ["M9", 541.250, 203.200], ["M9", 541.250, 206.400], ["M9", 535.000, 193.600], ["M9", 535.000, 196.800], ["M9", 535.000, 200.000], ["M9", 535.000, 203.200], ["M9", 535.000, 206.400], ["M9", 528.750, 193.600], ["M9", 528.750, 196.800], ["M9", 528.750, 200.000], ["M9", 528.750, 203.200], ["M9", 528.750, 206.400], ["M9", 591.250, 193.600], ["M9", 591.250, 196.800], ["M9", 591.250, 200.000], ["M9", 591.250, 203.200], ["M9", 591.250, 206.400], ["M9", 585.000, 193.600], ["M9", 585.000, 196.800], ["M9", 585.000, 200.000], ["M9", 585.000, 203.200], ["M9", 585.000, 206.400], ["M9", 578.750, 193.600], ["M9", 578.750, 196.800], ["M9", 578.750, 200.000], ["M9", 578.750, 203.200], ["M9", 578.750, 206.400], ["M9", 41.250, 243.600], ["M9", 41.250, 246.800], ["M9", 41.250, 250.000], ["M9", 41.250, 253.200], ["M9", 41.250, 256.400], ["M9", 35.000, 243.600], ["M9", 35.000, 246.800], ["M9", 35.000, 250.000], ["M9", 35.000, 253.200], ["M9", 35.000, 256.400], ["M9", 28.750, 243.600], ["M9", 28.750, 246.800], ["M9", 28.750, 250.000], ["M9", 28.750, 253.200], ["M9", 28.750, 256.400], ["M9", 91.250, 243.600], ["M9", 91.250, 246.800], ["M9", 91.250, 250.000], ["M9", 91.250, 253.200], ["M9", 91.250, 256.400], ["M9", 85.000, 243.600], ["M9", 85.000, 246.800], ["M9", 85.000, 250.000], ["M9", 85.000, 253.200], ["M9", 85.000, 256.400], ["M9", 78.750, 243.600], ["M9", 78.750, 246.800], ["M9", 78.750, 250.000], ["M9", 78.750, 253.200], ["M9", 78.750, 256.400], ["M9", 141.250, 243.600], ["M9", 141.250, 246.800], ["M9", 141.250, 250.000], ["M9", 141.250, 253.200], ["M9", 141.250, 256.400], ["M9", 135.000, 243.600], ["M9", 135.000, 246.800], ["M9", 135.000, 250.000], ["M9", 135.000, 253.200], ["M9", 135.000, 256.400], ["M9", 128.750, 243.600], ["M9", 128.750, 246.800], ["M9", 128.750, 250.000], ["M9", 128.750, 253.200], ["M9", 128.750, 256.400], ["M9", 191.250, 243.600], ["M9", 191.250, 246.800], ["M9", 191.250, 250.000], ["M9", 191.250, 253.200], ["M9", 191.250, 256.400], ["M9", 185.000, 243.600], ["M9", 185.000, 246.800], ["M9", 185.000, 250.000], ["M9", 185.000, 253.200], ["M9", 185.000, 256.400], ["M9", 178.750, 243.600], ["M9", 178.750, 246.800], ["M9", 178.750, 250.000], ["M9", 178.750, 253.200], ["M9", 178.750, 256.400], ["M9", 241.250, 243.600], ["M9", 241.250, 246.800], ["M9", 241.250, 250.000], ["M9", 241.250, 253.200], ["M9", 241.250, 256.400], ["M9", 235.000, 243.600], ["M9", 235.000, 246.800], ["M9", 235.000, 250.000], ["M9", 235.000, 253.200], ["M9", 235.000, 256.400], ["M9", 228.750, 243.600], ["M9", 228.750, 246.800], ["M9", 228.750, 250.000], ["M9", 228.750, 253.200], ["M9", 228.750, 256.400], ["M9", 291.250, 243.600], ["M9", 291.250, 246.800], ["M9", 291.250, 250.000], ["M9", 291.250, 253.200], ["M9", 291.250, 256.400], ["M9", 285.000, 243.600], ["M9", 285.000, 246.800], ["M9", 285.000, 250.000], ["M9", 285.000, 253.200], ["M9", 285.000, 256.400], ["M9", 278.750, 243.600], ["M9", 278.750, 246.800], ["M9", 278.750, 250.000], ["M9", 278.750, 253.200], ["M9", 278.750, 256.400], ["M9", 341.250, 243.600], ["M9", 341.250, 246.800], ["M9", 341.250, 250.000], ["M9", 341.250, 253.200], ["M9", 341.250, 256.400], ["M9", 335.000, 243.600], ["M9", 335.000, 246.800], ["M9", 335.000, 250.000], ["M9", 335.000, 253.200], ["M9", 335.000, 256.400], ["M9", 328.750, 243.600], ["M9", 328.750, 246.800], ["M9", 328.750, 250.000], ["M9", 328.750, 253.200], ["M9", 328.750, 256.400], ["M9", 391.250, 243.600], ["M9", 391.250, 246.800], ["M9", 391.250, 250.000], ["M9", 391.250, 253.200], ["M9", 391.250, 256.400], ["M9", 385.000, 243.600], ["M9", 385.000, 246.800], ["M9", 385.000, 250.000], ["M9", 385.000, 253.200], ["M9", 385.000, 256.400], ["M9", 378.750, 243.600], ["M9", 378.750, 246.800], ["M9", 378.750, 250.000], ["M9", 378.750, 253.200], ["M9", 378.750, 256.400], ["M9", 441.250, 243.600], ["M9", 441.250, 246.800], ["M9", 441.250, 250.000], ["M9", 441.250, 253.200], ["M9", 441.250, 256.400], ["M9", 435.000, 243.600], ["M9", 435.000, 246.800], ["M9", 435.000, 250.000], ["M9", 435.000, 253.200], ["M9", 435.000, 256.400], ["M9", 428.750, 243.600], ["M9", 428.750, 246.800], ["M9", 428.750, 250.000], ["M9", 428.750, 253.200], ["M9", 428.750, 256.400], ["M9", 491.250, 243.600], ["M9", 491.250, 246.800], ["M9", 491.250, 250.000], ["M9", 491.250, 253.200], ["M9", 491.250, 256.400], ["M9", 485.000, 243.600], ["M9", 485.000, 246.800], ["M9", 485.000, 250.000], ["M9", 485.000, 253.200], ["M9", 485.000, 256.400], ["M9", 478.750, 243.600], ["M9", 478.750, 246.800], ["M9", 478.750, 250.000], ["M9", 478.750, 253.200], ["M9", 478.750, 256.400], ["M9", 541.250, 243.600], ["M9", 541.250, 246.800], ["M9", 541.250, 250.000], ["M9", 541.250, 253.200], ["M9", 541.250, 256.400], ["M9", 535.000, 243.600], ["M9", 535.000, 246.800], ["M9", 535.000, 250.000], ["M9", 535.000, 253.200], ["M9", 535.000, 256.400], ["M9", 528.750, 243.600], ["M9", 528.750, 246.800], ["M9", 528.750, 250.000], ["M9", 528.750, 253.200], ["M9", 528.750, 256.400], ["M9", 591.250, 243.600], ["M9", 591.250, 246.800], ["M9", 591.250, 250.000], ["M9", 591.250, 253.200], ["M9", 591.250, 256.400], ["M9", 585.000, 243.600], ["M9", 585.000, 246.800], ["M9", 585.000, 250.000], ["M9", 585.000, 253.200], ["M9", 585.000, 256.400], ["M9", 578.750, 243.600], ["M9", 578.750, 246.800], ["M9", 578.750, 250.000], ["M9", 578.750, 253.200], ["M9", 578.750, 256.400]]
sources.VSS = [["M9", 16.250, 18.600], ["M9", 16.250, 21.800], ["M9", 16.250, 25.000], ["M9", 16.250, 28.200], ["M9", 16.250, 31.400], ["M9", 10.000, 18.600], ["M9", 10.000, 21.800], ["M9", 10.000, 25.000], ["M9", 10.000, 28.200], ["M9", 10.000, 31.400], ["M9", 3.750, 18.600], ["M9", 3.750, 21.800], ["M9", 3.750, 25.000], ["M9", 3.750, 28.200], ["M9", 3.750, 31.400], ["M9", 66.250, 18.600], ["M9", 66.250, 21.800], ["M9", 66.250, 25.000], ["M9", 66.250, 28.200], ["M9", 66.250, 31.400], ["M9", 60.000, 18.600], ["M9", 60.000, 21.800], ["M9", 60.000, 25.000], ["M9", 60.000, 28.200], ["M9", 60.000, 31.400], ["M9", 53.750, 18.600], ["M9", 53.750, 21.800], ["M9", 53.750, 25.000], ["M9", 53.750, 28.200], ["M9", 53.750, 31.400], ["M9", 116.250, 18.600], ["M9", 116.250, 21.800], ["M9", 116.250, 25.000], ["M9", 116.250, 28.200], ["M9", 116.250, 31.400], ["M9", 110.000, 18.600], ["M9", 110.000, 21.800], ["M9", 110.000, 25.000], ["M9", 110.000, 28.200], ["M9", 110.000, 31.400], ["M9", 103.750, 18.600], ["M9", 103.750, 21.800], ["M9", 103.750, 25.000], ["M9", 103.750, 28.200], ["M9", 103.750, 31.400], ["M9", 166.250, 18.600], ["M9", 166.250, 21.800], ["M9", 166.250, 25.000], ["M9", 166.250, 28.200], ["M9", 166.250, 31.400], ["M9", 160.000, 18.600], ["M9", 160.000, 21.800], ["M9", 160.000, 25.000], ["M9", 160.000, 28.200], ["M9", 160.000, 31.400], ["M9", 153.750, 18.600], ["M9", 153.750, 21.800], ["M9", 153.750, 25.000], ["M9", 153.750, 28.200], ["M9", 153.750, 31.400], ["M9", 216.250, 18.600], ["M9", 216.250, 21.800], ["M9", 216.250, 25.000], ["M9", 216.250, 28.200], ["M9", 216.250, 31.400], ["M9", 210.000, 18.600], ["M9", 210.000, 21.800], ["M9", 210.000, 25.000], ["M9", 210.000, 28.200], ["M9", 210.000, 31.400], ["M9", 203.750, 18.600], ["M9", 203.750, 21.800], ["M9", 203.750, 25.000], ["M9", 203.750, 28.200], ["M9", 203.750, 31.400], ["M9", 266.250, 18.600], ["M9", 266.250, 21.800], ["M9", 266.250, 25.000], ["M9", 266.250, 28.200], ["M9", 266.250, 31.400], ["M9", 260.000, 18.600], ["M9", 260.000, 21.800], ["M9", 260.000, 25.000], ["M9", 260.000, 28.200], ["M9", 260.000, 31.400], ["M9", 253.750, 18.600], ["M9", 253.750, 21.800], ["M9", 253.750, 25.000], ["M9", 253.750, 28.200], ["M9", 253.750, 31.400], ["M9", 316.250, 18.600], ["M9", 316.250, 21.800], ["M9", 316.250, 25.000], ["M9", 316.250, 28.200], ["M9", 316.250, 31.400], ["M9", 310.000, 18.600], ["M9", 310.000, 21.800], ["M9", 310.000, 25.000], ["M9", 310.000, 28.200], ["M9", 310.000, 31.400], ["M9", 303.750, 18.600], ["M9", 303.750, 21.800], ["M9", 303.750, 25.000], ["M9", 303.750, 28.200], ["M9", 303.750, 31.400], ["M9", 366.250, 18.600], ["M9", 366.250, 21.800], ["M9", 366.250, 25.000], ["M9", 366.250, 28.200], ["M9", 366.250, 31.400], ["M9", 360.000, 18.600], ["M9", 360.000, 21.800], ["M9", 360.000, 25.000], ["M9", 360.000, 28.200], ["M9", 360.000, 31.400], ["M9", 353.750, 18.600], ["M9", 353.750, 21.800], ["M9", 353.750, 25.000], ["M9", 353.750, 28.200], ["M9", 353.750, 31.400], ["M9", 416.250, 18.600], ["M9", 416.250, 21.800], ["M9", 416.250, 25.000], ["M9", 416.250, 28.200], ["M9", 416.250, 31.400], ["M9", 410.000, 18.600], ["M9", 410.000, 21.800], ["M9", 410.000, 25.000], ["M9", 410.000, 28.200], ["M9", 410.000, 31.400], ["M9", 403.750, 18.600], ["M9", 403.750, 21.800], ["M9", 403.750, 25.000], ["M9", 403.750, 28.200], ["M9", 403.750, 31.400], ["M9", 466.250, 18.600], ["M9", 466.250, 21.800], ["M9", 466.250, 25.000], ["M9", 466.250, 28.200], ["M9", 466.250, 31.400], ["M9", 460.000, 18.600], ["M9", 460.000, 21.800], ["M9", 460.000, 25.000], ["M9", 460.000, 28.200], ["M9", 460.000, 31.400], ["M9", 453.750, 18.600], ["M9", 453.750, 21.800], ["M9", 453.750, 25.000], ["M9", 453.750, 28.200], ["M9", 453.750, 31.400], ["M9", 516.250, 18.600], ["M9", 516.250, 21.800], ["M9", 516.250, 25.000], ["M9", 516.250, 28.200], ["M9", 516.250, 31.400], ["M9", 510.000, 18.600], ["M9", 510.000, 21.800], ["M9", 510.000, 25.000], ["M9", 510.000, 28.200], ["M9", 510.000, 31.400], ["M9", 503.750, 18.600], ["M9", 503.750, 21.800], ["M9", 503.750, 25.000], ["M9", 503.750, 28.200], ["M9", 503.750, 31.400], ["M9", 566.250, 18.600], ["M9", 566.250, 21.800], ["M9", 566.250, 25.000], ["M9", 566.250, 28.200], ["M9", 566.250, 31.400], ["M9", 560.000, 18.600], ["M9", 560.000, 21.800], ["M9", 560.000, 25.000], ["M9", 560.000, 28.200], ["M9", 560.000, 31.400], ["M9", 553.750, 18.600], ["M9", 553.750, 21.800], ["M9", 553.750, 25.000], ["M9", 553.750, 28.200], ["M9", 553.750, 31.400], ["M9", 616.250, 18.600], ["M9", 616.250, 21.800], ["M9", 616.250, 25.000], ["M9", 616.250, 28.200], ["M9", 616.250, 31.400], ["M9", 610.000, 18.600], ["M9", 610.000, 21.800], ["M9", 610.000, 25.000], ["M9", 610.000, 28.200], ["M9", 610.000, 31.400], ["M9", 603.750, 18.600], ["M9", 603.750, 21.800], ["M9", 603.750, 25.000], ["M9", 603.750, 28.200], ["M9", 603.750, 31.400], ["M9", 16.250, 68.600], ["M9", 16.250, 71.800], ["M9", 16.250, 75.000], ["M9", 16.250, 78.200], ["M9", 16.250, 81.400], ["M9", 10.000, 68.600], ["M9", 10.000, 71.800], ["M9", 10.000, 75.000], ["M9", 10.000, 78.200], ["M9", 10.000, 81.400], ["M9", 3.750, 68.600], ["M9", 3.750, 71.800], ["M9", 3.750, 75.000], ["M9", 3.750, 78.200], ["M9", 3.750, 81.400], ["M9", 66.250, 68.600], ["M9", 66.250, 71.800], ["M9", 66.250, 75.000], ["M9", 66.250, 78.200], ["M9", 66.250, 81.400], ["M9", 60.000, 68.600], ["M9", 60.000, 71.800], ["M9", 60.000, 75.000], ["M9", 60.000, 78.200], ["M9", 60.000, 81.400], ["M9", 53.750, 68.600], ["M9", 53.750, 71.800], ["M9", 53.750, 75.000], ["M9", 53.750, 78.200], ["M9", 53.750, 81.400], ["M9", 116.250, 68.600], ["M9", 116.250, 71.800], ["M9", 116.250, 75.000], ["M9", 116.250, 78.200], ["M9", 116.250, 81.400], ["M9", 110.000, 68.600], ["M9", 110.000, 71.800], ["M9", 110.000, 75.000], ["M9", 110.000, 78.200], ["M9", 110.000, 81.400], ["M9", 103.750, 68.600], ["M9", 103.750, 71.800], ["M9", 103.750, 75.000], ["M9", 103.750, 78.200], ["M9", 103.750, 81.400], ["M9", 166.250, 68.600], ["M9", 166.250, 71.800], ["M9", 166.250, 75.000], ["M9", 166.250, 78.200], ["M9", 166.250, 81.400], ["M9", 160.000, 68.600], ["M9", 160.000, 71.800], ["M9", 160.000, 75.000], ["M9", 160.000, 78.200], ["M9", 160.000, 81.400], ["M9", 153.750, 68.600], ["M9", 153.750, 71.800], ["M9", 153.750, 75.000], ["M9", 153.750, 78.200], ["M9", 153.750, 81.400], ["M9", 216.250, 68.600], ["M9", 216.250, 71.800], ["M9", 216.250, 75.000], ["M9", 216.250, 78.200], ["M9", 216.250, 81.400], ["M9", 210.000, 68.600], ["M9", 210.000, 71.800], ["M9", 210.000, 75.000], ["M9", 210.000, 78.200], ["M9", 210.000, 81.400], ["M9", 203.750, 68.600], ["M9", 203.750, 71.800], ["M9", 203.750, 75.000], ["M9", 203.750, 78.200], ["M9", 203.750, 81.400], ["M9", 266.250, 68.600], ["M9", 266.250, 71.800], ["M9", 266.250, 75.000], ["M9", 266.250, 78.200], ["M9", 266.250, 81.400], ["M9", 260.000, 68.600], ["M9", 260.000, 71.800], ["M9", 260.000, 75.000], ["M9", 260.000, 78.200], ["M9", 260.000, 81.400], ["M9", 253.750, 68.600], ["M9", 253.750, 71.800], ["M9", 253.750, 75.000], ["M9", 253.750, 78.200], ["M9", 253.750, 81.400], ["M9", 316.250, 68.600], ["M9", 316.250, 71.800], ["M9", 316.250, 75.000], ["M9", 316.250, 78.200], ["M9", 316.250, 81.400], ["M9", 310.000, 68.600], ["M9", 310.000, 71.800], ["M9", 310.000, 75.000], ["M9", 310.000, 78.200], ["M9", 310.000, 81.400], ["M9", 303.750, 68.600], ["M9", 303.750, 71.800], ["M9", 303.750, 75.000], ["M9", 303.750, 78.200], ["M9", 303.750, 81.400], ["M9", 366.250, 68.600], ["M9", 366.250, 71.800], ["M9", 366.250, 75.000], ["M9", 366.250, 78.200], ["M9", 366.250, 81.400], ["M9", 360.000, 68.600], ["M9", 360.000, 71.800], ["M9", 360.000, 75.000], ["M9", 360.000, 78.200], ["M9", 360.000, 81.400], ["M9", 353.750, 68.600], ["M9", 353.750, 71.800], ["M9", 353.750, 75.000], ["M9", 353.750, 78.200], ["M9", 353.750, 81.400], ["M9", 416.250, 68.600], ["M9", 416.250, 71.800], ["M9", 416.250, 75.000], ["M9", 416.250, 78.200], ["M9", 416.250, 81.400], ["M9", 410.000, 68.600], ["M9", 410.000, 71.800], ["M9", 410.000, 75.000], ["M9", 410.000, 78.200], ["M9", 410.000, 81.400], ["M9", 403.750, 68.600], ["M9", 403.750, 71.800], ["M9", 403.750, 75.000], ["M9", 403.750, 78.200], ["M9", 403.750, 81.400], ["M9", 466.250, 68.600], ["M9", 466.250, 71.800], ["M9", 466.250, 75.000], ["M9", 466.250, 78.200], ["M9", 466.250, 81.400], ["M9", 460.000, 68.600], ["M9", 460.000, 71.800], ["M9", 460.000, 75.000], ["M9", 460.000, 78.200], ["M9", 460.000, 81.400], ["M9", 453.750, 68.600], ["M9", 453.750, 71.800], ["M9", 453.750, 75.000], ["M9", 453.750, 78.200], ["M9", 453.750, 81.400], ["M9", 516.250, 68.600], ["M9", 516.250, 71.800], ["M9", 516.250, 75.000], ["M9", 516.250, 78.200], ["M9", 516.250, 81.400], ["M9", 510.000, 68.600], ["M9", 510.000, 71.800], ["M9", 510.000, 75.000], ["M9", 510.000, 78.200], ["M9", 510.000, 81.400], ["M9", 503.750, 68.600], ["M9", 503.750, 71.800], ["M9", 503.750, 75.000], ["M9", 503.750, 78.200], ["M9", 503.750, 81.400], ["M9", 566.250, 68.600], ["M9", 566.250, 71.800], ["M9", 566.250, 75.000], ["M9", 566.250, 78.200], ["M9", 566.250, 81.400], ["M9", 560.000, 68.600], ["M9", 560.000, 71.800], ["M9", 560.000, 75.000], ["M9", 560.000, 78.200], ["M9", 560.000, 81.400], ["M9", 553.750, 68.600], ["M9", 553.750, 71.800], ["M9", 553.750, 75.000], ["M9", 553.750, 78.200], ["M9", 553.750, 81.400], ["M9", 616.250, 68.600], ["M9", 616.250, 71.800], ["M9", 616.250, 75.000], ["M9", 616.250, 78.200], ["M9", 616.250, 81.400], ["M9", 610.000, 68.600], ["M9", 610.000, 71.800], ["M9", 610.000, 75.000], ["M9", 610.000, 78.200], ["M9", 610.000, 81.400], ["M9", 603.750, 68.600], ["M9", 603.750, 71.800], ["M9", 603.750, 75.000], ["M9", 603.750, 78.200], ["M9", 603.750, 81.400], ["M9", 16.250, 118.600], ["M9", 16.250, 121.800], ["M9", 16.250, 125.000], ["M9", 16.250, 128.200], ["M9", 16.250, 131.400], ["M9", 10.000, 118.600], ["M9", 10.000, 121.800], ["M9", 10.000, 125.000], ["M9", 10.000, 128.200], ["M9", 10.000, 131.400], ["M9", 3.750, 118.600], ["M9", 3.750, 121.800], ["M9", 3.750, 125.000], ["M9", 3.750, 128.200], ["M9", 3.750, 131.400], ["M9", 66.250, 118.600], ["M9", 66.250, 121.800], ["M9", 66.250, 125.000], ["M9", 66.250, 128.200], ["M9", 66.250, 131.400], ["M9", 60.000, 118.600], ["M9", 60.000, 121.800], ["M9", 60.000, 125.000], ["M9", 60.000, 128.200], ["M9", 60.000, 131.400], ["M9", 53.750, 118.600], ["M9", 53.750, 121.800], ["M9", 53.750, 125.000], ["M9", 53.750, 128.200], ["M9", 53.750, 131.400], ["M9", 116.250, 118.600], ["M9", 116.250, 121.800], ["M9", 116.250, 125.000], ["M9", 116.250, 128.200], ["M9", 116.250, 131.400], ["M9", 110.000, 118.600], ["M9", 110.000, 121.800], ["M9", 110.000, 125.000], ["M9", 110.000, 128.200], ["M9", 110.000, 131.400], ["M9", 103.750, 118.600], ["M9", 103.750, 121.800], ["M9", 103.750, 125.000], ["M9", 103.750, 128.200], ["M9", 103.750, 131.400], ["M9", 166.250, 118.600], ["M9", 166.250, 121.800], ["M9", 166.250, 125.000], ["M9", 166.250, 128.200], ["M9", 166.250, 131.400], ["M9", 160.000, 118.600], ["M9", 160.000, 121.800], ["M9", 160.000, 125.000], ["M9", 160.000, 128.200], ["M9", 160.000, 131.400], ["M9", 153.750, 118.600], ["M9", 153.750, 121.800], ["M9", 153.750, 125.000], ["M9", 153.750, 128.200], ["M9", 153.750, 131.400], ["M9", 216.250, 118.600], ["M9", 216.250, 121.800], ["M9", 216.250, 125.000], ["M9", 216.250, 128.200], ["M9", 216.250, 131.400], ["M9", 210.000, 118.600], ["M9", 210.000, 121.800], ["M9", 210.000, 125.000], ["M9", 210.000, 128.200], ["M9", 210.000, 131.400], ["M9", 203.750, 118.600], ["M9", 203.750, 121.800], ["M9", 203.750, 125.000], ["M9", 203.750, 128.200], ["M9", 203.750, 131.400], ["M9", 266.250, 118.600], ["M9", 266.250, 121.800], ["M9", 266.250, 125.000], ["M9", 266.250, 128.200], ["M9", 266.250, 131.400], ["M9", 260.000, 118.600], ["M9", 260.000, 121.800], ["M9", 260.000, 125.000], ["M9", 260.000, 128.200], ["M9", 260.000, 131.400], ["M9", 253.750, 118.600], ["M9", 253.750, 121.800], ["M9", 253.750, 125.000], ["M9", 253.750, 128.200], ["M9", 253.750, 131.400], ["M9", 316.250, 118.600], ["M9", 316.250, 121.800], ["M9", 316.250, 125.000], ["M9", 316.250, 128.200], ["M9", 316.250, 131.400], ["M9", 310.000, 118.600], ["M9", 310.000, 121.800], ["M9", 310.000, 125.000], ["M9", 310.000, 128.200], ["M9", 310.000, 131.400], ["M9", 303.750, 118.600], ["M9", 303.750, 121.800], ["M9", 303.750, 125.000], ["M9", 303.750, 128.200], ["M9", 303.750, 131.400], ["M9", 366.250, 118.600], ["M9", 366.250, 121.800], ["M9", 366.250, 125.000], ["M9", 366.250, 128.200], ["M9", 366.250, 131.400], ["M9", 360.000, 118.600], ["M9", 360.000, 121.800], ["M9", 360.000, 125.000], ["M9", 360.000, 128.200], ["M9", 360.000, 131.400], ["M9", 353.750, 118.600], ["M9", 353.750, 121.800], ["M9", 353.750, 125.000], ["M9", 353.750, 128.200], ["M9", 353.750, 131.400], ["M9", 416.250, 118.600], ["M9", 416.250, 121.800], ["M9", 416.250, 125.000], ["M9", 416.250, 128.200], ["M9", 416.250, 131.400], ["M9", 410.000, 118.600], ["M9", 410.000, 121.800], ["M9", 410.000, 125.000], ["M9", 410.000, 128.200], ["M9", 410.000, 131.400], ["M9", 403.750, 118.600], ["M9", 403.750, 121.800], ["M9", 403.750, 125.000], ["M9", 403.750, 128.200], ["M9", 403.750, 131.400], ["M9", 466.250, 118.600], ["M9", 466.250, 121.800], ["M9", 466.250, 125.000], ["M9", 466.250, 128.200], ["M9", 466.250, 131.400], ["M9", 460.000, 118.600], ["M9", 460.000, 121.800], ["M9", 460.000, 125.000], ["M9", 460.000, 128.200], ["M9", 460.000, 131.400], ["M9", 453.750, 118.600], ["M9", 453.750, 121.800], ["M9", 453.750, 125.000], ["M9", 453.750, 128.200], ["M9", 453.750, 131.400], ["M9", 516.250, 118.600], ["M9", 516.250, 121.800], ["M9", 516.250, 125.000], ["M9", 516.250, 128.200], ["M9", 516.250, 131.400], ["M9", 510.000, 118.600], ["M9", 510.000, 121.800], ["M9", 510.000, 125.000], ["M9", 510.000, 128.200], ["M9", 510.000, 131.400], ["M9", 503.750, 118.600], ["M9", 503.750, 121.800], ["M9", 503.750, 125.000], ["M9", 503.750, 128.200], ["M9", 503.750, 131.400], ["M9", 566.250, 118.600], ["M9", 566.250, 121.800], ["M9", 566.250, 125.000], ["M9", 566.250, 128.200], ["M9", 566.250, 131.400], ["M9", 560.000, 118.600], ["M9", 560.000, 121.800], ["M9", 560.000, 125.000], ["M9", 560.000, 128.200], ["M9", 560.000, 131.400], ["M9", 553.750, 118.600], ["M9", 553.750, 121.800], ["M9", 553.750, 125.000], ["M9", 553.750, 128.200], ["M9", 553.750, 131.400], ["M9", 616.250, 118.600], ["M9", 616.250, 121.800], ["M9", 616.250, 125.000], ["M9", 616.250, 128.200], ["M9", 616.250, 131.400], ["M9", 610.000, 118.600], ["M9", 610.000, 121.800], ["M9", 610.000, 125.000], ["M9", 610.000, 128.200], ["M9", 610.000, 131.400], ["M9", 603.750, 118.600], ["M9", 603.750, 121.800], ["M9", 603.750, 125.000], ["M9", 603.750, 128.200], ["M9", 603.750, 131.400], ["M9", 16.250, 168.600], ["M9", 16.250, 171.800], ["M9", 16.250, 175.000], ["M9", 16.250, 178.200], ["M9", 16.250, 181.400], ["M9", 10.000, 168.600], ["M9", 10.000, 171.800], ["M9", 10.000, 175.000], ["M9", 10.000, 178.200], ["M9", 10.000, 181.400], ["M9", 3.750, 168.600], ["M9", 3.750, 171.800], ["M9", 3.750, 175.000], ["M9", 3.750, 178.200], ["M9", 3.750, 181.400], ["M9", 66.250, 168.600], ["M9", 66.250, 171.800], ["M9", 66.250, 175.000], ["M9", 66.250, 178.200], ["M9", 66.250, 181.400], ["M9", 60.000, 168.600], ["M9", 60.000, 171.800], ["M9", 60.000, 175.000], ["M9", 60.000, 178.200], ["M9", 60.000, 181.400], ["M9", 53.750, 168.600], ["M9", 53.750, 171.800], ["M9", 53.750, 175.000], ["M9", 53.750, 178.200], ["M9", 53.750, 181.400], ["M9", 116.250, 168.600], ["M9", 116.250, 171.800], ["M9", 116.250, 175.000], ["M9", 116.250, 178.200], ["M9", 116.250, 181.400], ["M9", 110.000, 168.600], ["M9", 110.000, 171.800], ["M9", 110.000, 175.000], ["M9", 110.000, 178.200], ["M9", 110.000, 181.400], ["M9", 103.750, 168.600], ["M9", 103.750, 171.800], ["M9", 103.750, 175.000], ["M9", 103.750, 178.200], ["M9", 103.750, 181.400], ["M9", 166.250, 168.600], ["M9", 166.250, 171.800], ["M9", 166.250, 175.000], ["M9", 166.250, 178.200], ["M9", 166.250, 181.400], ["M9", 160.000, 168.600], ["M9", 160.000, 171.800], ["M9", 160.000, 175.000], ["M9", 160.000, 178.200], ["M9", 160.000, 181.400], ["M9", 153.750, 168.600], ["M9", 153.750, 171.800], ["M9", 153.750, 175.000], ["M9", 153.750, 178.200], ["M9", 153.750, 181.400], ["M9", 216.250, 168.600], ["M9", 216.250, 171.800], ["M9", 216.250, 175.000], ["M9", 216.250, 178.200], ["M9", 216.250, 181.400], ["M9", 210.000, 168.600], ["M9", 210.000, 171.800], ["M9", 210.000, 175.000], ["M9", 210.000, 178.200], ["M9", 210.000, 181.400], ["M9", 203.750, 168.600], ["M9", 203.750, 171.800], ["M9", 203.750, 175.000], ["M9", 203.750, 178.200], ["M9", 203.750, 181.400], ["M9", 266.250, 168.600], ["M9", 266.250, 171.800], ["M9", 266.250, 175.000], ["M9", 266.250, 178.200], ["M9", 266.250, 181.400], ["M9", 260.000, 168.600], ["M9", 260.000, 171.800], ["M9", 260.000, 175.000], ["M9", 260.000, 178.200], ["M9", 260.000, 181.400], ["M9", 253.750, 168.600], ["M9", 253.750, 171.800], ["M9", 253.750, 175.000], ["M9", 253.750, 178.200], ["M9", 253.750, 181.400], ["M9", 316.250, 168.600], ["M9", 316.250, 171.800], ["M9", 316.250, 175.000], ["M9", 316.250, 178.200], ["M9", 316.250, 181.400], ["M9", 310.000, 168.600], ["M9", 310.000, 171.800], ["M9", 310.000, 175.000], ["M9", 310.000, 178.200], ["M9", 310.000, 181.400], ["M9", 303.750, 168.600], ["M9", 303.750, 171.800], ["M9", 303.750, 175.000], ["M9", 303.750, 178.200], ["M9", 303.750, 181.400], ["M9", 366.250, 168.600], ["M9", 366.250, 171.800], ["M9", 366.250, 175.000], ["M9", 366.250, 178.200], ["M9", 366.250, 181.400], ["M9", 360.000, 168.600], ["M9", 360.000, 171.800], ["M9", 360.000, 175.000], ["M9", 360.000, 178.200], ["M9", 360.000, 181.400], ["M9", 353.750, 168.600], ["M9", 353.750, 171.800], ["M9", 353.750, 175.000], ["M9", 353.750, 178.200], ["M9", 353.750, 181.400], ["M9", 416.250, 168.600], ["M9", 416.250, 171.800], ["M9", 416.250, 175.000], ["M9", 416.250, 178.200], ["M9", 416.250, 181.400], ["M9", 410.000, 168.600], ["M9", 410.000, 171.800], ["M9", 410.000, 175.000], ["M9", 410.000, 178.200], ["M9", 410.000, 181.400], ["M9", 403.750, 168.600], ["M9", 403.750, 171.800], ["M9", 403.750, 175.000], ["M9", 403.750, 178.200], ["M9", 403.750, 181.400], ["M9", 466.250, 168.600], ["M9", 466.250, 171.800], ["M9", 466.250, 175.000], ["M9", 466.250, 178.200], ["M9", 466.250, 181.400], ["M9", 460.000, 168.600], ["M9", 460.000, 171.800], ["M9", 460.000, 175.000], ["M9", 460.000, 178.200], ["M9", 460.000, 181.400], ["M9", 453.750, 168.600], ["M9", 453.750, 171.800], ["M9", 453.750, 175.000], ["M9", 453.750, 178.200], ["M9", 453.750, 181.400], ["M9", 516.250, 168.600], ["M9", 516.250, 171.800], ["M9", 516.250, 175.000], ["M9", 516.250, 178.200], ["M9", 516.250, 181.400], ["M9", 510.000, 168.600], ["M9", 510.000, 171.800], ["M9", 510.000, 175.000], ["M9", 510.000, 178.200], ["M9", 510.000, 181.400], ["M9", 503.750, 168.600], ["M9", 503.750, 171.800], ["M9", 503.750, 175.000], ["M9", 503.750, 178.200], ["M9", 503.750, 181.400], ["M9", 566.250, 168.600], ["M9", 566.250, 171.800], ["M9", 566.250, 175.000], ["M9", 566.250, 178.200], ["M9", 566.250, 181.400], ["M9", 560.000, 168.600], ["M9", 560.000, 171.800], ["M9", 560.000, 175.000], ["M9", 560.000, 178.200], ["M9", 560.000, 181.400], ["M9", 553.750, 168.600], ["M9", 553.750, 171.800], ["M9", 553.750, 175.000], ["M9", 553.750, 178.200], ["M9", 553.750, 181.400], ["M9", 616.250, 168.600], ["M9", 616.250, 171.800], ["M9", 616.250, 175.000], ["M9", 616.250, 178.200], ["M9", 616.250, 181.400], ["M9", 610.000, 168.600], ["M9", 610.000, 171.800], ["M9", 610.000, 175.000], ["M9", 610.000, 178.200], ["M9", 610.000, 181.400], ["M9", 603.750, 168.600], ["M9", 603.750, 171.800], ["M9", 603.750, 175.000], ["M9", 603.750, 178.200], ["M9", 603.750, 181.400], ["M9", 16.250, 218.600], ["M9", 16.250, 221.800], ["M9", 16.250, 225.000], ["M9", 16.250, 228.200], ["M9", 16.250, 231.400], ["M9", 10.000, 218.600], ["M9", 10.000, 221.800], ["M9", 10.000, 225.000], ["M9", 10.000, 228.200], ["M9", 10.000, 231.400], ["M9", 3.750, 218.600], ["M9", 3.750, 221.800], ["M9", 3.750, 225.000], ["M9", 3.750, 228.200], ["M9", 3.750, 231.400], ["M9", 66.250, 218.600], ["M9", 66.250, 221.800], ["M9", 66.250, 225.000], ["M9", 66.250, 228.200], ["M9", 66.250, 231.400], ["M9", 60.000, 218.600], ["M9", 60.000, 221.800], ["M9", 60.000, 225.000], ["M9", 60.000, 228.200], ["M9", 60.000, 231.400], ["M9", 53.750, 218.600], ["M9", 53.750, 221.800], ["M9", 53.750, 225.000], ["M9", 53.750, 228.200], ["M9", 53.750, 231.400], ["M9", 116.250, 218.600], ["M9", 116.250, 221.800], ["M9", 116.250, 225.000], ["M9", 116.250, 228.200], ["M9", 116.250, 231.400], ["M9", 110.000, 218.600], ["M9", 110.000, 221.800], ["M9", 110.000, 225.000], ["M9", 110.000, 228.200], ["M9", 110.000, 231.400], ["M9", 103.750, 218.600], ["M9", 103.750, 221.800], ["M9", 103.750, 225.000], ["M9", 103.750, 228.200], ["M9", 103.750, 231.400], ["M9", 166.250, 218.600], ["M9", 166.250, 221.800], ["M9", 166.250, 225.000], ["M9", 166.250, 228.200], ["M9", 166.250, 231.400], ["M9", 160.000, 218.600], ["M9", 160.000, 221.800], ["M9", 160.000, 225.000], ["M9", 160.000, 228.200], ["M9", 160.000, 231.400], ["M9", 153.750, 218.600], ["M9", 153.750, 221.800], ["M9", 153.750, 225.000], ["M9", 153.750, 228.200], ["M9", 153.750, 231.400], ["M9", 216.250, 218.600], ["M9", 216.250, 221.800], ["M9", 216.250, 225.000], ["M9", 216.250, 228.200], ["M9", 216.250, 231.400], ["M9", 210.000, 218.600], ["M9", 210.000, 221.800], ["M9", 210.000, 225.000], ["M9", 210.000, 228.200], ["M9", 210.000, 231.400], ["M9", 203.750, 218.600], ["M9", 203.750, 221.800], ["M9", 203.750, 225.000], ["M9", 203.750, 228.200], ["M9", 203.750, 231.400], ["M9", 266.250, 218.600], ["M9", 266.250, 221.800], ["M9", 266.250, 225.000], ["M9", 266.250, 228.200], ["M9", 266.250, 231.400], ["M9", 260.000, 218.600], ["M9", 260.000, 221.800], ["M9", 260.000, 225.000], ["M9", 260.000, 228.200], ["M9", 260.000, 231.400], ["M9", 253.750, 218.600], ["M9", 253.750, 221.800], ["M9", 253.750, 225.000], ["M9", 253.750, 228.200], ["M9", 253.750, 231.400], ["M9", 316.250, 218.600], ["M9", 316.250, 221.800], ["M9", 316.250, 225.000], ["M9", 316.250, 228.200], ["M9", 316.250, 231.400], ["M9", 310.000, 218.600], ["M9", 310.000, 221.800], ["M9", 310.000, 225.000], ["M9", 310.000, 228.200], ["M9", 310.000, 231.400], ["M9", 303.750, 218.600], ["M9", 303.750, 221.800], ["M9", 303.750, 225.000], ["M9", 303.750, 228.200], ["M9", 303.750, 231.400], ["M9", 366.250, 218.600], ["M9", 366.250, 221.800], ["M9", 366.250, 225.000], ["M9", 366.250, 228.200], ["M9", 366.250, 231.400], ["M9", 360.000, 218.600], ["M9", 360.000, 221.800], ["M9", 360.000, 225.000], ["M9", 360.000, 228.200], ["M9", 360.000, 231.400], ["M9", 353.750, 218.600], ["M9", 353.750, 221.800], ["M9", 353.750, 225.000], ["M9", 353.750, 228.200], ["M9", 353.750, 231.400], ["M9", 416.250, 218.600], ["M9", 416.250, 221.800], ["M9", 416.250, 225.000], ["M9", 416.250, 228.200], ["M9", 416.250, 231.400], ["M9", 410.000, 218.600], ["M9", 410.000, 221.800], ["M9", 410.000, 225.000], ["M9", 410.000, 228.200], ["M9", 410.000, 231.400], ["M9", 403.750, 218.600], ["M9", 403.750, 221.800], ["M9", 403.750, 225.000], ["M9", 403.750, 228.200], ["M9", 403.750, 231.400], ["M9", 466.250, 218.600], ["M9", 466.250, 221.800], ["M9", 466.250, 225.000], ["M9", 466.250, 228.200], ["M9", 466.250, 231.400], ["M9", 460.000, 218.600], ["M9", 460.000, 221.800], ["M9", 460.000, 225.000], ["M9", 460.000, 228.200], ["M9", 460.000, 231.400], ["M9", 453.750, 218.600], ["M9", 453.750, 221.800], ["M9", 453.750, 225.000], ["M9", 453.750, 228.200], ["M9", 453.750, 231.400], ["M9", 516.250, 218.600], ["M9", 516.250, 221.800], ["M9", 516.250, 225.000], ["M9", 516.250, 228.200], ["M9", 516.250, 231.400], ["M9", 510.000, 218.600], ["M9", 510.000, 221.800], ["M9", 510.000, 225.000], ["M9", 510.000, 228.200], ["M9", 510.000, 231.400], ["M9", 503.750, 218.600], ["M9", 503.750, 221.800], ["M9", 503.750, 225.000], ["M9", 503.750, 228.200], ["M9", 503.750, 231.400], ["M9", 566.250, 218.600], ["M9", 566.250, 221.800], ["M9", 566.250, 225.000], ["M9", 566.250, 228.200], ["M9", 566.250, 231.400], ["M9", 560.000, 218.600], ["M9", 560.000, 221.800], ["M9", 560.000, 225.000], ["M9", 560.000, 228.200], ["M9", 560.000, 231.400], ["M9", 553.750, 218.600], ["M9", 553.750, 221.800], ["M9", 553.750, 225.000], ["M9", 553.750, 228.200], ["M9", 553.750, 231.400], ["M9", 616.250, 218.600], ["M9", 616.250, 221.800], ["M9", 616.250, 225.000], ["M9", 616.250, 228.200], ["M9", 616.250, 231.400], ["M9", 610.000, 218.600], ["M9", 610.000, 221.800], ["M9", 610.000, 225.000], ["M9", 610.000, 228.200], ["M9", 610.000, 231.400], ["M9", 603.750, 218.600], ["M9", 603.750, 221.800], ["M9", 603.750, 225.000], ["M9", 603.750, 228.200], ["M9", 603.750, 231.400]]
# ir-sources end
