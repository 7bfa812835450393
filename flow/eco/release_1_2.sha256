99dca53fd9c91a28738c265a2b0dfbbf4760ada7ee27c5d0280515cac774b609  6_final.def
de9e0a6f0cb7490a2a21a022ded7a6cbc844f32dd83e088b86a6504b7c8b6f1e  6_final.v
f5aae7f02e0e64cf77f6a617a8e52964bbfe9013a8ffeb6e54072c534d280946  6_final.sdc
9a40e628198d62b2df9aed138098e7290e3311f4b56e32412cc792a25e86395b  scan_chains.tsv
