367726cff839a8c9fd40fd6b052bc2745a299d98297a4aa921a1aeb402811e3a  build/polar_tx/final.def
d0aaea371b9f8255f70551dc60483b91d5c32b73e01a256d36b36f22f91bdfaf  build/polar_tx/final.odb
