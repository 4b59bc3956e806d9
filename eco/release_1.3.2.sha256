f76e907334de01cf70aaea7b7dd943c2cffb1ccf93cb5f6df7a86a02af7d7cee  build/polar_tx_metal_status/final.def
7061222eb509a3696d9cfbf810501b6a9aada51913254f0357451a49a557019f  build/polar_tx_metal_status/final.odb
