c68017af456381da116523d771bd8f9e  build/handshake/final.def
