949d8468aefa82f6faefcc55a4c3d25e  build/fast/final.def
