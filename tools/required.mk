# The team's tools that the build calls: make check-tools

REQUIRED_TOOLS := gatesyn laypnr poppy eqcheck

.PHONY: check-tools
check-tools:
	@missing=0; \
	for tool in $(REQUIRED_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "missing tool: $$tool"; missing=1; }; \
	done; \
	exit $$missing
