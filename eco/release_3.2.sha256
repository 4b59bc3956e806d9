a3106120ce2edaca0c711884773dba35de56e259b93e7a3cecd6bc7a1c32067a  build/polar_tx_small_rows/final.def
1b0d5fd550b427b6dc4bc071bb17c235a6a2be180e9bcc2292ff022dbabe67b3  build/polar_tx_small_rows/final.odb
