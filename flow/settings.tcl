# synthesis
set core_period 909
# DFFHQx4 has no scan twin and the larger DFFHQN drives are left to the resizer, so every register maps to DFFHQNx1
set synth_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFHQNx2* DFFHQNx3* DFFL* DFFASRHQN* DHL* DLL*}

# floorplan
set utilization 0.47
# outline frozen at RTL freeze: 688 rows of 4587 sites (247.698 x 185.760 um), from run 003's synthesized area
set frozen_core {688 4587}
set aspect_ratio [expr {4.0 / 3.0}]
set channel 18.0
set halo 2.0
set tap_distance 25
set ft_pitch 0.192
set staging_gap 5.0
set directory_offset 15.0

# power grid
# each layer's pair pitch keeps its straps just under 30 % of the tracks
set m5_strap {0.216 1.224 2.88}
set m6_strap {0.288 1.44 3.456}
set m7_strap {0.544 2.016 5.12}

# placement
set place_density 0.60
set resize_dont_use {*/*x1p*_ASAP7* */*xp*_ASAP7* */SDFL* */ICG* */DFFHQx4* */DFFL* */DFFASRHQN* */DHL* */DLL* */*_ASAP7_75t_R}
