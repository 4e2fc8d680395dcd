# Equivalence of the derivative's levels

DPD8_EQUIV_THREADS := 4
DPD8_EQUIV_BUDGET := 1200
DPD8_EQUIV_CASES := tests/cases/dpd8_equiv
comma := ,

# Settings of a level: name, work folder, top module, RTL files, libraries, layout, synthesized netlist, clocks,
# constants, hardened blocks
# Both levels are proved with scan_en held low, so every scan flop takes its data input.
dpd8_equiv_env = EQUIV_NAME=$(strip $(1)) EQUIV_WORK=$(strip $(2)) EQUIV_TOP=$(strip $(3)) EQUIV_FILES="$(strip $(4))" \
                 EQUIV_LIBS="$(strip $(5))" EQUIV_LAYOUT=$(strip $(6)) EQUIV_NETLIST_SYNTH=$(strip $(7)) \
                 EQUIV_CLOCKS="$(strip $(8))" EQUIV_CONSTANTS="$(strip $(9))" EQUIV_BOXES="$(strip $(10))" \
                 EQUIV_THREADS=$(DPD8_EQUIV_THREADS) EQUIV_BUDGET=$(DPD8_EQUIV_BUDGET)

DPD8_EQUIV_LANE_ENV = $(call dpd8_equiv_env,dpd8-equiv-lane,$(DPD8_CHECKS)/equiv_lane,dpd_lane_tile,$(DPD8_LANE_RTL),\
    $(DPD8_KIT_SS_LIBS) $(DPD8_LIB_DIR)/fakeram_256x128.lib,$(DPD8_EQUIV_LANE_LAYOUT),$(DPD8_LANE_RESULTS)/1_2_yosys.v,\
    clk,scan_en: 0,)

# The top also holds test_mode low, which passes apb_pclk through the APB clock mux. The tiles are compared at their
# pins, as cells of their timing model like the SRAMs. The RTL is proved against the placed top with the hints of a
# synthesis by the top's own settings, which must give the flow's netlist byte for byte, and the routed top against
# the placed one register by register.
DPD8_EQUIV_TOP_ENV = $(call dpd8_equiv_env,dpd8-equiv-top,$(DPD8_CHECKS)/equiv_top,almach_dpd8,$(DPD8_TOP_RTL),\
    $(DPD8_KIT_SS_LIBS) $(DPD8_LIB_DIR)/fakeram_256x64.lib,$(DPD8_EQUIV_TOP_LAYOUT),$(DPD8_TOP_RESULTS)/1_2_yosys.v,\
    clk apb_pclk,scan_en: 0$(comma) test_mode: 0,dpd_lane_tile) \
    EQUIV_BOX_LIBS=$(DPD8_TILE_VIEWS)/dpd_lane_tile_ss.lib EQUIV_PLACED=$(DPD8_EQUIV_TOP_PLACED) EQUIV_HINTS=1

.PHONY: dpd8-equiv-lane dpd8-equiv-top selftest-dpd8-equiv

# Prove the routed tile equal to its RTL
dpd8-equiv-lane:
	@$(DPD8_EQUIV_LANE_ENV) tools/eqcheck/dpd8_equiv.sh prepare
	@$(DPD8_EQUIV_LANE_ENV) tools/eqcheck/dpd8_equiv.sh prove

# Prove the routed top equal to its RTL, with the tiles compared at their pins
dpd8-equiv-top:
	@$(TOP8_SYNTH_SETTINGS) $(DPD8_EQUIV_TOP_ENV) tools/eqcheck/dpd8_equiv.sh prepare
	@$(DPD8_EQUIV_TOP_ENV) tools/eqcheck/dpd8_equiv.sh prove

# Expect each level's check to fail on each bad copy of its routed netlist
# A bad copy may also end without an answer, which fails the check too, so the self-test has a shorter budget.
selftest-dpd8-equiv: DPD8_EQUIV_BUDGET := 300
selftest-dpd8-equiv:
	@$(DPD8_EQUIV_LANE_ENV) EQUIV_WORK=$(DPD8_CHECKS)/equiv_lane_selftest tools/eqcheck/dpd8_equiv.sh prepare
	@$(DPD8_EQUIV_LANE_ENV) EQUIV_WORK=$(DPD8_CHECKS)/equiv_lane_selftest \
	    EQUIV_CASES="$(wildcard $(DPD8_EQUIV_CASES)/lane_*.recipe)" tools/eqcheck/dpd8_equiv.sh selftest
	@$(TOP8_SYNTH_SETTINGS) $(DPD8_EQUIV_TOP_ENV) EQUIV_WORK=$(DPD8_CHECKS)/equiv_top_selftest \
	    tools/eqcheck/dpd8_equiv.sh prepare
	@$(DPD8_EQUIV_TOP_ENV) EQUIV_WORK=$(DPD8_CHECKS)/equiv_top_selftest \
	    EQUIV_CASES="$(wildcard $(DPD8_EQUIV_CASES)/top_*.recipe)" tools/eqcheck/dpd8_equiv.sh selftest
