# Synthesis
# LVT first, so flops, ties and clock buffers are LVT. The stock adder
# map (FAx1, HAxp5) gave slow arithmetic on ASAP7, so ABC maps adders.
export ASAP7_USE_VT            = LVT RVT SLVT
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export SYNTH_ARGS              = -noabc
export ADDER_MAP_FILE          =
export ABC_CLOCK_PERIOD_IN_PS  = 1000
