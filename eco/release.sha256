4120e26df199f1d9bf4ec5d13e67ba1c155b2d8d714725eac0a9cdfabc8f3cd6  evp_eco.def
