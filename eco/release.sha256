5dc7f857c647e557110e320aebeb2910510961292db32096de6bb139c916b1ce  evp_eco.def
