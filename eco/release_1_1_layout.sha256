69998f7455b1d7ca92207a376a71911049d715f807962288e6d32dfc388e98da  vta_final.def
e66796a1143bd0bd28e25b36dfb80c3879f7103ab1d89446e3393243e1b81bc6  vta.gds without dates
