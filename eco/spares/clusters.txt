# Written by flow/spares_plan.py from the cells of the release 1.2 database
# cluster	unit	reason	x_um	y_um	window_um	clock_net	clock_root
spare_00	u_tx_stage	unit	68.148	6.345	62.748 4.050 73.548 8.370	clknet_4_8__leaf_clk_tx	clk_tx
spare_01	u_rx_events	unit	60.318	13.095	54.918 10.800 65.718 15.120	clknet_leaf_2_clk_rx	clk_rx
spare_02	u_pcie_ingress	unit	209.682	13.905	204.282 11.610 215.082 15.930	clknet_leaf_53_clk_pcie	clk_pcie
spare_03	u_rx_events	unit	78.408	14.175	73.008 11.880 83.808 16.200	clknet_leaf_4_clk_rx	clk_rx
spare_04	u_rx_events	unit	96.282	14.445	90.882 12.420 101.682 16.740	clknet_leaf_7_clk_rx	clk_rx
spare_05	u_pcie_ingress	unit	190.485	14.715	185.112 12.420 195.912 16.740	clknet_leaf_59_clk_pcie	clk_pcie
spare_06	u_display_in	unit	119.421	16.875	114.048 14.580 124.848 18.900	clknet_leaf_137_clk_core_regs	clk_core
spare_07	u_pcie_ingress	unit	133.650	21.465	128.250 19.440 139.050 23.760	clknet_leaf_3_clk_pcie	clk_pcie
spare_08	u_pcie_ingress	unit	173.448	21.465	168.048 19.440 178.848 23.760	clknet_leaf_64_clk_pcie	clk_pcie
spare_09	u_scheduler	unit	60.291	22.275	54.864 19.980 65.664 24.300	clknet_leaf_190_clk_core_regs	clk_core
spare_10	u_scheduler	deficit_calendar	60.291	22.275	54.864 19.980 65.664 24.300	clknet_leaf_190_clk_core_regs	clk_core
spare_11	u_pcie_ingress	unit	159.138	22.815	153.738 20.520 164.538 24.840	clknet_leaf_69_clk_pcie	clk_pcie
spare_12	u_scheduler	deficit_calendar	35.991	23.085	30.564 21.060 41.364 25.380	clknet_leaf_193_clk_core_regs	clk_core
spare_13	u_pcie_ingress	unit	146.691	23.625	141.264 21.600 152.064 25.920	clknet_leaf_71_clk_pcie	clk_pcie
spare_14	u_display_in	unit	108.459	24.705	103.032 22.410 113.832 26.730	clknet_leaf_173_clk_core_regs	clk_core
spare_15	u_scheduler	unit	38.367	24.975	32.940 22.680 43.740 27.000	clknet_leaf_188_clk_core_regs	clk_core
spare_16	u_config	config_regs	67.527	26.595	62.100 24.300 72.900 28.620	clknet_leaf_182_clk_core_regs	clk_core
spare_17	u_pcie_ingress	unit	216.918	26.865	211.518 24.570 222.318 28.890	clknet_leaf_132_clk_core_regs	clk_core
spare_18	u_pcie_ingress	unit	200.232	27.135	194.832 24.840 205.632 29.160	clknet_leaf_45_clk_pcie	clk_pcie
spare_19	u_framer	unit	90.558	30.375	85.158 28.080 95.958 32.400	clknet_leaf_165_clk_core_regs	clk_core
spare_20	u_pcie_ingress	unit	184.788	32.535	179.388 30.240 190.188 34.560	clknet_leaf_38_clk_pcie	clk_pcie
spare_21	u_queue_manager	unit	67.878	34.965	62.478 32.940 73.278 37.260	clknet_leaf_182_clk_core_regs	clk_core
spare_22	u_config	unit	34.668	36.045	29.268 34.020 40.068 38.340	clknet_leaf_4_clk_core_regs	clk_core
spare_23	u_framer	unit	51.327	36.585	45.900 34.560 56.700 38.880	clknet_leaf_187_clk_core_regs	clk_core
spare_24	u_pcie_ingress	unit	127.251	36.855	121.824 34.560 132.624 38.880	clknet_leaf_12_clk_pcie	clk_pcie
spare_25	u_queue_manager	unit	83.295	37.125	77.868 35.100 88.668 39.420	clknet_leaf_163_clk_core_regs	clk_core
spare_26	u_config	config_regs	27.621	38.475	22.194 36.180 32.994 40.500	clknet_leaf_5_clk_core_regs	clk_core
spare_27	u_rx_events	event_drop_count	23.085	38.745	17.712 36.450 28.512 40.770	clknet_leaf_3_clk_core_regs	clk_core
spare_28	u_config	read_drop_count	16.173	40.095	10.746 37.800 21.546 42.120	clknet_leaf_1_clk_core_regs	clk_core
spare_29	u_scheduler	unit	20.520	41.445	15.120 39.420 25.920 43.740	clknet_leaf_1_clk_core_regs	clk_core
spare_30	u_pcie_ingress	unit	171.018	42.255	165.618 39.960 176.418 44.280	clknet_leaf_30_clk_pcie	clk_pcie
spare_31	u_pcie_ingress	flit_drop_count	29.943	43.065	24.516 40.770 35.316 45.090	clknet_leaf_3_clk_core_regs	clk_core
spare_32	u_config	stale_ack_count	13.473	44.145	8.100 42.120 18.900 46.440	clknet_leaf_2_clk_core_regs	clk_core
spare_33	u_config	replay_count	16.983	46.305	11.556 44.280 22.356 48.600	clknet_leaf_2_clk_core_regs	clk_core
spare_34	u_pcie_ingress	unit	100.737	47.655	95.310 45.360 106.110 49.680	clknet_leaf_158_clk_core_regs	clk_core
spare_35	u_scheduler	deficit_calendar	17.955	48.465	12.528 46.440 23.328 50.760	clknet_leaf_14_clk_core_regs	clk_core
spare_36	u_pcie_ingress	unit	156.492	49.005	151.092 46.980 161.892 51.300	clknet_leaf_25_clk_pcie	clk_pcie
spare_37	u_queue_manager	unit	74.952	49.815	69.552 47.520 80.352 51.840	clknet_leaf_161_clk_core_regs	clk_core
spare_38	u_framer	unit	32.211	51.975	26.784 49.680 37.584 54.000	clknet_leaf_12_clk_core_regs	clk_core
spare_39	u_pcie_ingress	unit	120.420	53.055	115.020 50.760 125.820 55.080	clknet_leaf_22_clk_pcie	clk_pcie
spare_40	u_queue_buffer	unit	197.424	53.595	192.024 51.300 202.824 55.620	clknet_leaf_129_clk_core_regs	clk_core
spare_41	u_queue_manager	unit	60.345	56.295	54.972 54.000 65.772 58.320	clknet_leaf_34_clk_core_regs	clk_core
spare_42	u_rx_events	unit	23.409	63.585	18.036 61.560 28.836 65.880	clknet_leaf_15_clk_core_regs	clk_core
spare_43	u_queue_manager	unit	73.332	65.205	67.932 62.910 78.732 67.230	clknet_leaf_40_clk_core_regs	clk_core
spare_44	u_queue_buffer	unit	102.978	66.555	97.578 64.260 108.378 68.580	clknet_leaf_155_clk_core_regs	clk_core
spare_45	u_ack_unit	unit	29.025	73.575	23.652 71.280 34.452 75.600	clknet_leaf_18_clk_core_regs	clk_core
spare_46	u_ack_unit	ack_unit	26.001	74.385	20.628 72.360 31.428 76.680	clknet_leaf_18_clk_core_regs	clk_core
spare_47	u_queue_manager	unit	77.058	77.895	71.658 75.600 82.458 79.920	clknet_leaf_43_clk_core_regs	clk_core
spare_48	u_queue_manager	unit	55.323	80.325	49.896 78.300 60.696 82.620	clknet_leaf_27_clk_core_regs	clk_core
spare_49	u_queue_buffer	unit	152.091	84.105	146.664 82.080 157.464 86.400	clknet_leaf_116_clk_core_regs	clk_core
spare_50	u_deferred_ack	unit	25.677	85.455	20.304 83.160 31.104 87.480	clknet_leaf_21_clk_core_regs	clk_core
spare_51	u_replay	unit	21.843	88.965	16.416 86.940 27.216 91.260	clknet_leaf_70_clk_core_regs	clk_core
spare_52	u_framer	unit	107.136	94.905	101.736 92.880 112.536 97.200	clknet_leaf_99_clk_core_regs	clk_core
spare_53	u_queue_manager	unit	58.725	107.055	53.352 104.760 64.152 109.080	clknet_leaf_61_clk_core_regs	clk_core
spare_54	u_queue_buffer	unit	107.163	107.055	101.736 104.760 112.536 109.080	clknet_leaf_96_clk_core_regs	clk_core
spare_55	u_queue_manager	unit	155.142	110.565	149.742 108.270 160.542 112.590	clknet_leaf_111_clk_core_regs	clk_core
spare_56	u_queue_buffer	unit	198.963	110.835	193.536 108.540 204.336 112.860	clknet_leaf_108_clk_core_regs	clk_core
spare_57	u_deferred_ack	unit	30.024	115.695	24.624 113.400 35.424 117.720	clknet_leaf_79_clk_core_regs	clk_core
spare_58	u_ack_unit	ack_unit	106.731	116.505	101.304 114.210 112.104 118.530	clknet_leaf_95_clk_core_regs	clk_core
spare_59	u_queue_manager	unit	65.988	129.465	60.588 127.440 71.388 131.760	clknet_leaf_91_clk_core_regs	clk_core
spare_60	u_queue_manager	unit	155.061	131.625	149.688 129.330 160.488 133.650	clknet_leaf_103_clk_core_regs	clk_core
spare_61	u_deferred_ack	unit	18.468	136.215	13.068 133.920 23.868 138.240	clknet_leaf_84_clk_core_regs	clk_core
spare_62	u_queue_buffer	unit	61.884	141.885	56.484 139.590 67.284 143.910	clknet_leaf_89_clk_core_regs	clk_core
spare_63	u_queue_buffer	unit	111.429	163.485	106.056 161.460 116.856 165.780	clknet_leaf_90_clk_core_regs	clk_core
cell	dff	DFFHQNx2_ASAP7_75t_L
cell	xor2	XOR2x2_ASAP7_75t_L
cell	nand2	NAND2x2_ASAP7_75t_L
cell	nor2	NOR2x2_ASAP7_75t_L
cell	ao22	AO22x2_ASAP7_75t_L
cell	aoi21	AOI21x1_ASAP7_75t_L
cell	oai21	OAI21x1_ASAP7_75t_L
cell	buf	BUFx4_ASAP7_75t_L
cell	ao21	AO21x2_ASAP7_75t_L
cell	oa21	OA21x2_ASAP7_75t_L
cell	and2	AND2x2_ASAP7_75t_L
cell	or2	OR2x2_ASAP7_75t_L
cell	inv	INVx2_ASAP7_75t_L
tie	2	TIELOx1_ASAP7_75t_L
