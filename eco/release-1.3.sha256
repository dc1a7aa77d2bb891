4222540cceab4edf28655ddbc97333798dfb1588e4fbc9d25deca2848c4ba54c  evp_eco.def
