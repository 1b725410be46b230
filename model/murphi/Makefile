.PHONY: check

check:
	./run.sh
