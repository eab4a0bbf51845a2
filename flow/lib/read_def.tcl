# A DEF with the platform's cells and the given macros, for OpenROAD, which cannot read the
# router's database.
set platform $env(PLATFORM)
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach lef $env(MACRO_LEFS) {
  read_lef $lef
}
read_def $env(DEF)
