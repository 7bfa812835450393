b40d86a01a2dec079ec07bea21b1d206394deac54b4d8f5f96f052310c044655  6_final.def
b8fb08229ca61dc585666f4398abd7d577fa050d109ffc5e446579330257c6d2  6_final.v
882d3959533712a384f32b21fb34d69d5594ab805cb63bf9e89fa988fdf3a6f0  6_final.sdc
fceb884f12037850e5642bfe9a1ed94c65105516c243773249e0def490200246  scan_chains.tsv
