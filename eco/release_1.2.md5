# Release 1.2 routed DEF, run r21
54c4086cf0b31c7e010123700a56d265  build/lowpower/final.def
