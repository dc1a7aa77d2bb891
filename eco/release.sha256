923f922832b6d79e4ca08a26d0a8d7f58f979f00afe45b8914c23654527c8296  evp_eco.def
