r12 Rebuild of release 1.0 as the start of the ECO
==================================================

Release 1.1 is an ECO on the routed layout of release 1.0, so the 1.0 layout must come back bit for bit from a clean
checkout. A fresh clone of commit fa9e806 (the 1.0 sources and flow, with documents changed since), with an empty build
folder, ran ``make gds`` with 8 layout threads and 4 synthesis threads. It took 6 minutes 21 seconds. The routed DEF
matched the one of r10 and r11::

   73ebe0a286b2187c708e160143c096d1  build/coypu_rcb/final.def     (clean rebuild)
   73ebe0a286b2187c708e160143c096d1  build/coypu_rcb/final.def     (r10)

The synthesized netlist of the rebuild also equalled the working build's, before and after the synthesis notes moved from
the Makefile into the tools include (md5 85b345ee23c5645d4bfcc28289154dbc in both), so that move changed no result.
``make check-release-def`` now compares the rebuilt DEF with the md5 in ``eco/release_1.0.md5`` and fails on any other
value. It was seen to fail on a wrong value, an empty file and a missing file.
