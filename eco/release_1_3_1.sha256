4748b5eb17a013ff62f82bb0d193edb830b44cc0fb4ea3bfb7ab53fceda872b0  6_final.def
00fc13da18f94192035ebd958530b877a698c5a3265c6e8da2f22bf77be6e87d  6_final.v
6bdc5baa95f9f2a18132a6f8e847e76509298431c68d5f6ade2b7d55874db413  6_final.sdc
fceb884f12037850e5642bfe9a1ed94c65105516c243773249e0def490200246  scan_chains.tsv
