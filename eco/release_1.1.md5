# Release 1.1 routed DEF, runs r13 and r14
5153c26651084626e95fe3ef4a9c2dc9  build/overrange/final.def
