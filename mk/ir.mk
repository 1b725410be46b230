ifndef IR_MK
IR_MK := 1

endif
