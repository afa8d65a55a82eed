d8f16042d26a9dfc127e37808a81f66a900aa2c1d7411866a89cdbab609dee28  build/teignmouth_hdr/final.def
