5ba2241e10b7efd97e48d452d92c8039c2f107c524b5fa502f8aca4debb9a290  6_final.def
1c3301f1b505daf307c4bafe56ceac5f1d016272457ea8fee16e6e5a4d37c85a  6_final.v
634c082decb753bba5ea07f7c129595b7b80af42c5d72beb9fb69c5bec512250  6_final.sdc
a2c021ff52d7e5bb794d861af8e61d02cbaf8c4296f7d61198dd639d57204877  scan_chains.tsv
