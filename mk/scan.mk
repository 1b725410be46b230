ifndef SCAN_MK
SCAN_MK := 1

endif
