# Picture of a stage's DEF, for openroad with QT_QPA_PLATFORM=offscreen

set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach master {fakeram_256x64 fakeram_32x46 fakeregfile_64x64} {
    read_lef $platform/lef/$master.lef
}
read_def $::env(PICTURE_DEF)

save_image -resolution 0.2 $::env(PICTURE_PNG)
