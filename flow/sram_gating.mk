# Layout settings for coypu_rcb release 1.4, the 1.55 GHz grade with gated SRAM clocks

include $(dir $(lastword $(MAKEFILE_LIST)))fast.mk

# Clock tree
# Each macro's clock gate is taken off the tree with its macro, moved beside the macro's clock pin and fed after the
# tree from the net that fed the macro's own clock buffer in release 1.3 (flow/cts.tcl, flow/post_cts.tcl)
