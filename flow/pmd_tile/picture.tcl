read_lef $::env(PICTURE_PLATFORM)/lef/asap7_tech_1x_201209.lef
read_lef $::env(PICTURE_PLATFORM)/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_lef $::env(PICTURE_PLATFORM)/lef/asap7sc7p5t_28_L_1x_220121a.lef
read_lef $::env(PICTURE_PLATFORM)/lef/asap7sc7p5t_28_SL_1x_220121a.lef
read_def $::env(PICTURE_DEF)
save_image -resolution 0.1 $::env(PICTURE)
