# Release 1.4's synthesized netlists and final DEF files, written by make eco-start-sums
3c4693da4d79989d00969a31ee7022dc6255a72db946cf540b2966b48422d945  tcd_port/synth/tcd_port.v
ad31deef87294f0fd5844c65b5410efd93eecc372a0001bb6cd7f8c8ca1ddabd  rockling_tcd/synth/rockling_tcd.v
9730413081f07fcece0a35848ef0de216ebae1e553787fba8140a7ed4ae185fb  tcd_port/layout/final.def
530e688d1d176f0fbf3344c67b09cde7b88f5e416b482d47d1e378c004e50862  rockling_tcd/layout/final.def
