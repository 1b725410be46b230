ifndef FLAT_MK
FLAT_MK := 1

endif
