# Whole-design synthesis for LFE5U-85F
# BLOCK_RAM_DP16KD selects the block RAM tiling that uses the DP16KD output register
read_slang -f build/synth/sources.f --top evb_top --empty-blackboxes -D BLOCK_RAM_DP16KD
techmap -map +/ecp5/cells_ff.vh -map +/ecp5/cells_io.vh
synth_ecp5 -top evb_top -nowidelut -json build/synth/evb_top.json
tee -o build/synth/utilization.txt stat
