# Constraints of the 1 GHz speed grade for the functional mode: the grade's
# clock file, then those of the 875 MHz grade, which read the period and
# the reset bound from it.
source constraints/nvme_qex_1g_clocks.sdc
source constraints/nvme_qex_func.sdc
