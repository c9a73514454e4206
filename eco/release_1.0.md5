# Release 1.0 routed DEF, run r10
73ebe0a286b2187c708e160143c096d1  build/coypu_rcb/final.def
