6c8b31a89beb310afd43dd3ad906b62b  build/sram_gating/final.def
