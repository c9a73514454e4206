# Layout settings for coypu_rcb release 1.4, the 1.55 GHz grade with gated SRAM clocks

include $(dir $(lastword $(MAKEFILE_LIST)))fast.mk

# Clock tree
# Each macro's clock gate is taken off the tree with its macro, moved beside the macro's clock pin and fed after the
# tree from the net that fed the macro's own clock buffer in release 1.3 (flow/cts.tcl, flow/post_cts.tcl)
# The macro clock pins load 25 fF each. The synthesized ICGx1 drove them with a slew of 0.39 ns at SS, over the 0.32 ns
# limit, and clocked the macros 170 ps after the registers. The four-fold SLVT gate gives 54 ps of slew and clocks them
# about 28 ps later than the buffer of release 1.3 did (tap store, r33).
export MACRO_GATE_CELL = ICGx4_ASAP7_75t_SL

# Timing repair
# The timing repairs after the tree and after global routing removed buffers on late paths and handed their loads to
# the driver, which gave a clone 26 loads against the limit of 24 (r33). The repairs keep their buffers.
export SKIP_BUFFER_REMOVAL = 1
