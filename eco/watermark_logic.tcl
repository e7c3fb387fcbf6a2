# Maps the watermark logic with the flow's cells and dont-use list, at the slow corner. Run by
# eco/watermark.tcl as yosys -c, with the Liberty copies and the output named in the environment.
yosys -import

set liberty $::env(PATCH_LIBERTY)
read_verilog eco/watermark_logic.v
hierarchy -top watermark_logic
synth -top watermark_logic -flatten
yosys rename -wire {t:$_*DFF*}
dfflegalize -cell {$_DFF_P_} 01
dfflibmap -liberty $liberty/SEQ_LVT.lib -dont_use DFFHQx4* -dont_use SDF* -dont_use ICG*
abc -D 941 -liberty $liberty/AO_RVT.lib -liberty $liberty/INVBUF_RVT.lib -liberty $liberty/OA_RVT.lib \
  -liberty $liberty/SIMPLE_RVT.lib -dont_use *x1p* -dont_use *xp* -dont_use *DFF* -dont_use ICG* -dont_use SDF*
opt_clean -purge
setundef -zero
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_R H -locell TIELOx1_ASAP7_75t_R L
stat -liberty $liberty/SEQ_LVT.lib
write_json $::env(PATCH_JSON)
write_verilog -noattr $::env(PATCH_VERILOG)
