# landing checks, the README's test command
.PHONY: ci
ci:
	scripts/ci.sh
