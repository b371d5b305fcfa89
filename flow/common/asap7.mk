export PLATFORM = asap7

# corners
# synthesis maps against the slow corner, every later stage times slow and fast
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)

# threshold flavours, the first one gives the flops and the clock buffers
export ASAP7_USE_VT = LVT RVT SLVT

# synthesis
# the kit's adder map (FAx1, HAxp5) gives slow carry chains at this size, so
# adders are left to ABC, and yosys runs no ABC pass of its own before mapping
export SYNTH_HDL_FRONTEND = slang
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
