# The register-side mend on release 1.3's routed top, for the binding (make eco-bind).
# The new register and the htpdn rewire are the one-step derivation's on release
# 1.2's top. The clear's loads take the complement of _09876_, which the two-step
# derivation found for them, in place of the old register's data input _09907_,
# which carries the register reset and arrives about 500 ps later. make eco-equiv
# proves the bound result against the patched synthesis.
gate eco_gate_mend_nand NAND2xp5_ASAP7_75t_R A=_09134_ B=_09444_ Y=eco_mend_enable
gate eco_gate_mend_inv INVx1_ASAP7_75t_R A=eco_mend_enable Y=eco_mend_enable_q_d
gate eco_gate_mend_buf BUFx2_ASAP7_75t_R A=eco_mend_enable_q_qn Y=eco_mend_htpdn
flop u_link_ctrl.enable_q u_link_ctrl.enable_q$_SDFF_PP0_ SDFHx1_ASAP7_75t_R D=eco_mend_enable_q_d QN=eco_mend_enable_q_qn
leaf u_link_ctrl.enable_q clknet_leaf_0__09125_
leaf u_link_ctrl.enable_q clknet_leaf_100__09125_
leaf u_link_ctrl.enable_q clknet_leaf_101__09125_
leaf u_link_ctrl.enable_q clknet_leaf_102__09125_
leaf u_link_ctrl.enable_q clknet_leaf_103__09125_
leaf u_link_ctrl.enable_q clknet_leaf_104__09125_
leaf u_link_ctrl.enable_q clknet_leaf_105__09125_
leaf u_link_ctrl.enable_q clknet_leaf_10__09125_
leaf u_link_ctrl.enable_q clknet_leaf_11__09125_
leaf u_link_ctrl.enable_q clknet_leaf_12__09125_
leaf u_link_ctrl.enable_q clknet_leaf_13__09125_
leaf u_link_ctrl.enable_q clknet_leaf_14__09125_
leaf u_link_ctrl.enable_q clknet_leaf_15__09125_
leaf u_link_ctrl.enable_q clknet_leaf_16__09125_
leaf u_link_ctrl.enable_q clknet_leaf_17__09125_
leaf u_link_ctrl.enable_q clknet_leaf_18__09125_
leaf u_link_ctrl.enable_q clknet_leaf_19__09125_
leaf u_link_ctrl.enable_q clknet_leaf_1__09125_
leaf u_link_ctrl.enable_q clknet_leaf_20__09125_
leaf u_link_ctrl.enable_q clknet_leaf_21__09125_
leaf u_link_ctrl.enable_q clknet_leaf_22__09125_
leaf u_link_ctrl.enable_q clknet_leaf_23__09125_
leaf u_link_ctrl.enable_q clknet_leaf_24__09125_
leaf u_link_ctrl.enable_q clknet_leaf_25__09125_
leaf u_link_ctrl.enable_q clknet_leaf_26__09125_
leaf u_link_ctrl.enable_q clknet_leaf_27__09125_
leaf u_link_ctrl.enable_q clknet_leaf_28__09125_
leaf u_link_ctrl.enable_q clknet_leaf_29__09125_
leaf u_link_ctrl.enable_q clknet_leaf_2__09125_
leaf u_link_ctrl.enable_q clknet_leaf_30__09125_
leaf u_link_ctrl.enable_q clknet_leaf_31__09125_
leaf u_link_ctrl.enable_q clknet_leaf_32__09125_
leaf u_link_ctrl.enable_q clknet_leaf_33__09125_
leaf u_link_ctrl.enable_q clknet_leaf_34__09125_
leaf u_link_ctrl.enable_q clknet_leaf_35__09125_
leaf u_link_ctrl.enable_q clknet_leaf_36__09125_
leaf u_link_ctrl.enable_q clknet_leaf_37__09125_
leaf u_link_ctrl.enable_q clknet_leaf_38__09125_
leaf u_link_ctrl.enable_q clknet_leaf_39__09125_
leaf u_link_ctrl.enable_q clknet_leaf_3__09125_
leaf u_link_ctrl.enable_q clknet_leaf_40__09125_
leaf u_link_ctrl.enable_q clknet_leaf_41__09125_
leaf u_link_ctrl.enable_q clknet_leaf_42__09125_
leaf u_link_ctrl.enable_q clknet_leaf_43__09125_
leaf u_link_ctrl.enable_q clknet_leaf_44__09125_
leaf u_link_ctrl.enable_q clknet_leaf_47__09125_
leaf u_link_ctrl.enable_q clknet_leaf_48__09125_
leaf u_link_ctrl.enable_q clknet_leaf_49__09125_
leaf u_link_ctrl.enable_q clknet_leaf_4__09125_
leaf u_link_ctrl.enable_q clknet_leaf_50__09125_
leaf u_link_ctrl.enable_q clknet_leaf_51__09125_
leaf u_link_ctrl.enable_q clknet_leaf_52__09125_
leaf u_link_ctrl.enable_q clknet_leaf_53__09125_
leaf u_link_ctrl.enable_q clknet_leaf_54__09125_
leaf u_link_ctrl.enable_q clknet_leaf_55__09125_
leaf u_link_ctrl.enable_q clknet_leaf_56__09125_
leaf u_link_ctrl.enable_q clknet_leaf_57__09125_
leaf u_link_ctrl.enable_q clknet_leaf_58__09125_
leaf u_link_ctrl.enable_q clknet_leaf_59__09125_
leaf u_link_ctrl.enable_q clknet_leaf_5__09125_
leaf u_link_ctrl.enable_q clknet_leaf_60__09125_
leaf u_link_ctrl.enable_q clknet_leaf_61__09125_
leaf u_link_ctrl.enable_q clknet_leaf_62__09125_
leaf u_link_ctrl.enable_q clknet_leaf_63__09125_
leaf u_link_ctrl.enable_q clknet_leaf_64__09125_
leaf u_link_ctrl.enable_q clknet_leaf_65__09125_
leaf u_link_ctrl.enable_q clknet_leaf_66__09125_
leaf u_link_ctrl.enable_q clknet_leaf_67__09125_
leaf u_link_ctrl.enable_q clknet_leaf_68__09125_
leaf u_link_ctrl.enable_q clknet_leaf_69__09125_
leaf u_link_ctrl.enable_q clknet_leaf_6__09125_
leaf u_link_ctrl.enable_q clknet_leaf_70__09125_
leaf u_link_ctrl.enable_q clknet_leaf_71__09125_
leaf u_link_ctrl.enable_q clknet_leaf_72__09125_
leaf u_link_ctrl.enable_q clknet_leaf_73__09125_
leaf u_link_ctrl.enable_q clknet_leaf_74__09125_
leaf u_link_ctrl.enable_q clknet_leaf_75__09125_
leaf u_link_ctrl.enable_q clknet_leaf_76__09125_
leaf u_link_ctrl.enable_q clknet_leaf_77__09125_
leaf u_link_ctrl.enable_q clknet_leaf_78__09125_
leaf u_link_ctrl.enable_q clknet_leaf_79__09125_
leaf u_link_ctrl.enable_q clknet_leaf_7__09125_
leaf u_link_ctrl.enable_q clknet_leaf_80__09125_
leaf u_link_ctrl.enable_q clknet_leaf_81__09125_
leaf u_link_ctrl.enable_q clknet_leaf_82__09125_
leaf u_link_ctrl.enable_q clknet_leaf_83__09125_
leaf u_link_ctrl.enable_q clknet_leaf_84__09125_
leaf u_link_ctrl.enable_q clknet_leaf_85__09125_
leaf u_link_ctrl.enable_q clknet_leaf_86__09125_
leaf u_link_ctrl.enable_q clknet_leaf_87__09125_
leaf u_link_ctrl.enable_q clknet_leaf_88__09125_
leaf u_link_ctrl.enable_q clknet_leaf_89__09125_
leaf u_link_ctrl.enable_q clknet_leaf_8__09125_
leaf u_link_ctrl.enable_q clknet_leaf_90__09125_
leaf u_link_ctrl.enable_q clknet_leaf_91__09125_
leaf u_link_ctrl.enable_q clknet_leaf_92__09125_
leaf u_link_ctrl.enable_q clknet_leaf_93__09125_
leaf u_link_ctrl.enable_q clknet_leaf_94__09125_
leaf u_link_ctrl.enable_q clknet_leaf_95__09125_
leaf u_link_ctrl.enable_q clknet_leaf_96__09125_
leaf u_link_ctrl.enable_q clknet_leaf_97__09125_
leaf u_link_ctrl.enable_q clknet_leaf_98__09125_
leaf u_link_ctrl.enable_q clknet_leaf_99__09125_
leaf u_link_ctrl.enable_q clknet_leaf_9__09125_
gate eco_gate_mend_clear INVx1_ASAP7_75t_R A=_09876_ Y=eco_mend_clear
rewire rebuffer5757 A eco_mend_clear
rewire rebuffer5758 A eco_mend_clear
rewire _28908_ B eco_mend_htpdn
