# the base's clock stage, then the grade's settings over it
grade_dir := $(dir $(lastword $(MAKEFILE_LIST)))
include $(grade_dir)../pmd_top/clock.mk
include $(grade_dir)config.mk

# clock tree
# At most two SRAM leaves on a parent net, each a large buffer beside its pin, and an SRAM 15 um or
# more from its leaf fed one level higher through a relay. In release 1.1 four SRAM leaves shared one
# parent, whose flops then arrived last at SS (492 ps against a mean of 464 ps) and set the skew,
# and the SRAMs came up to 24 ps after them.
export TOP_SRAM_LEAVES_APART = 1

