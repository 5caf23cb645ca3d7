# Equivalence of the 1.1 GHz grade's read slice with release 1.3's (make
# include, from the project's root, after mk/eco.mk and mk/g11.mk)
#
#   make g11-prove        the grade's slice, its read port one register later,
#                         proved equal to release 1.3's, and the same proof
#                         failing on a slice that reads one cycle late
#   make g11-prove-unit   one slice with its lane buffer and the SRAM's model,
#                         against release 1.3's (undecided, see the
#                         specification's "Read data at 0.909 ns")

G11_PROVE_DIR     ?= $(BUILD)/g11/prove
G11_PROVE_THREADS ?= 2
G11_PROVE_BASE    ?= $(ECO_SOURCE)
G11_PROVE_GRADE   ?= $(G11_SOURCE)

g11_prove = G11_PROVE_THREADS=$(G11_PROVE_THREADS) sh tools/g11_prove.sh $(1) \
	$(G11_PROVE_BASE) $(G11_PROVE_GRADE) $(G11_PROVE_DIR)/$(1)

.PHONY: g11-prove g11-prove-unit

g11-prove: eco-source g11-source
	@$(call g11_prove,slice)
	@$(call g11_prove,slice-bad)

g11-prove-unit: eco-source g11-source
	@$(call g11_prove,unit)

# tool-neutral names for the rest of the project
.PHONY: equivalence-g11 equivalence-g11-unit
equivalence-g11: g11-prove
equivalence-g11-unit: g11-prove-unit
