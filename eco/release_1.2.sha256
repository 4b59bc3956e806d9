ae5630f2ee60f3e54b76c37e39e5c100b0a9f6e865182fbfe898e7b887a28784  build/polar_tx_spare/final.def
1f535aaffa29f538f335858c0876b0423fbdbf1ae410c8c70aa04300c899f08b  build/polar_tx_spare/final.odb
