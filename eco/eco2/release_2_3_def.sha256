5e5243b41e357e3d417309b62f961ec47f3977803caabdbadc60faa49988aef5  build/teignmouth_hdr_165/final.def
