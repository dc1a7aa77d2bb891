8b1ba8a7e03b47cfa4a22d3ed44a8aada435c6f797644d6a6a1e082275241adf  evp_eco.def
