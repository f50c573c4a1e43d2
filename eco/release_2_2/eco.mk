# RELEASE 2.2 PATCHES
# The level clamp flag and the 16-bit square, which later releases of the 150 MHz grade and the
# compact derivative apply after release 1.1's patches. The metal-only ECO that made 2.2's
# layout from 2.1's runs at the commit that the README names.
METAL_PATCHES := $(sort $(wildcard eco/release_2_2/*.patch))
