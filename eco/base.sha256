0edaf420172d5feee8e0cc3864a2e9b82860096a8bc642f831c8507d21f3afad  build/flow/final/frx.def
