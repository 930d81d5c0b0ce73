# Continuous integration: the function checks beside the flow through global
# placement, its checks and sign-off's early checks on its database

.PHONY: ci ci-function early-global

# Both halves run at once, each target's output held until it ends (-O) so that
# the two logs do not interleave. With -k the other half still finishes and
# reports when one fails, and the run fails with either.
ci:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory -k -j2 -O ci-function ci-flow early-global; status=$$?; \
	echo "ci: $$(( $$(date +%s) - start )) s"; \
	if [ $$status -ne 0 ]; then echo "ci: FAIL"; exit 1; fi
	@echo "ci: PASS"

ci-function:
	@start=$$(date +%s); status=0; \
	signoff run signoff/macoma_rast.toml --only lock,design,bench,mutants,coverage --out build/ci/function -j 8 || status=$$?; \
	echo "ci-function: $$(( $$(date +%s) - start )) s"; \
	exit $$status

early-global: global-place
	@start=$$(date +%s); status=0; \
	signoff run signoff/macoma_rast.toml --early $(FLOW)/global_place.odb --out build/ci/early -j 8 || status=$$?; \
	echo "early-global: $$(( $$(date +%s) - start )) s"; \
	exit $$status
