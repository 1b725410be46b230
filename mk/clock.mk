ifndef CLOCK_MK
CLOCK_MK := 1

endif
