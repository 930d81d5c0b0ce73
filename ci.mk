# Continuous integration: the function checks with mutants and coverage, the flow through placement with
# its checks, and sign-off's early checks on the placed database

.PHONY: ci ci-function early-global

ci: ci-function ci-flow early-global
	@echo "ci: PASS"

ci-function:
	signoff run signoff/macoma_rast.toml --only lock,design,bench,mutants,coverage --out build/ci/function -j 8

early-global: place
	signoff run signoff/macoma_rast.toml --early $(FLOW)/place.odb --out build/ci/early -j 8
