# Spare cells, the same mix at both levels: gates for a next-state cone
# (NAND, NOR, inverters, AOI and OAI), an XOR for a counter bit, AO22 and
# AOI22 for a 2:1 selection (the kit has no mux cell), buffers of two drives
# for a wire or a hold fix after a metal change, and the scan flop that the
# design's registers become. Kind, master and count for one group.
export SPARE_MIX = nand2 NAND2xp5_ASAP7_75t_R 2 nor2 NOR2xp33_ASAP7_75t_R 2 \
	inv INVx1_ASAP7_75t_R 2 aoi21 AOI21xp5_ASAP7_75t_R 1 oai21 OAI21xp5_ASAP7_75t_R 1 \
	xor2 XOR2xp5_ASAP7_75t_R 1 ao22 AO22x1_ASAP7_75t_R 1 aoi22 AOI22xp5_ASAP7_75t_R 1 \
	buf2 BUFx2_ASAP7_75t_R 1 buf4 BUFx4_ASAP7_75t_R 1 flop SDFHx1_ASAP7_75t_R 1
export SPARE_TIE_CELL = TIELOx1_ASAP7_75t_R
# clearance from macros, fences and the channels between quads (um)
export SPARE_KEEPOUT  = 3.0
