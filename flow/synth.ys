# Whole-design synthesis for LFE5U-85F
# BLOCK_RAM_DP16KD selects the block RAM tiling that uses the DP16KD output register
read_slang -f build/synth/sources.f --top evb_top --empty-blackboxes -D BLOCK_RAM_DP16KD
techmap -map +/ecp5/cells_ff.vh -map +/ecp5/cells_io.vh
# Comparisons with a constant go to LUTs. In a carry chain each one also costs nextpnr a feed-in
# and a feed-out CCU2C, and the full device packed 1,356 fewer logic cells this way.
synth_ecp5 -top evb_top -nowidelut -cmp2softlogic -json build/synth/evb_top.json
tee -o build/synth/utilization.txt stat
