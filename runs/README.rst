Runs
====

Each row is a run that decided something. Figures come from the run named in
the first column, at the slow corner for setup and the fast corner for hold,
and the record of the run gives its cause and outcome. Rows at the GDS stage
give the flow's own figures after the ECO, and rows at the ECO repair stage
the flow's figures after the repair that follows the functional ECO of
release 1.3. From grade_1500 on, the period is 667 ps, and the sign-off rows
of its trials ran only the slack and electrical checks. The rows of
derivative_8e are the eight-engine derivative at 709 ps, and so is the
derivative rows of release_1_5 and hec_locate. A dash marks a figure
that the run did not reach. Area is cells and macros, from synthesis (syn) or
from the placed design (pl).

================================= ============ ======== ======== ======== ========= ===== ============
run                               stage        WNS ps   TNS ps   hold ps  overflow  DRC   area um2
================================= ============ ======== ======== ======== ========= ===== ============
trial_synthesis (8 engines)       synthesis    0 est.   -        -        -         -     53,999 syn
placement_timing, before          placement    -72.4    -2,075   -        -         -     34,405 syn
placement_timing, after           placement    +13.3    0        -        -         -     38,859 pl
ci_trial_netlist                  placement    +18.0    0        -        -         -     38,311 pl
first_route                       GDS          +5.6     0        +7.4     0 short   0     -
first_signoff (whole2)            sign-off     +18.3    0        +3.6     0 short   0     40,739 pl
first_signoff (whole4)            sign-off     +17.7    0        +4.5     0 short   0     40,736 pl
cut_through, cut_route            GDS          +5.6     0        +6.1     0 short   0     39,144 pl
closure_signoff                   sign-off     +11.0    0        +6.7     0 short   0     39,144 pl
power_recovery, flow1             sign-off     +10.4    0        +7.0     0 short   0     -
power_recovery, flow2             sign-off     +16.0    0        +5.4     0 short   0     38,247 pl
power_recovery, flow3             GDS          -0.6     -0.6     +8.2     0 short   0     -
power_recovery, flow4             sign-off     +29.2    0        +6.1     0 short   0     -
release_1_1, c4bc0c3              sign-off     -11.6    -16.8    +7.2     0 short   0     -
release_1_1, 6fba2f3              sign-off     +16.0    0        +9.4     0 short   0     37,306 pl
hold_recovery, 1.1 rebuilt        GDS          +15.1    0        +10.0    0 short   0     -
hold_recovery, trial1             GDS          +15.3    0        +8.9     0 short   0     -
hold_recovery, trial2             GDS          +14.9    0        +9.1     0 short   0     -
hold_recovery, trial3             sign-off     +22.7    0        +9.6     0 short   0     -
hold_recovery, trial4             GDS          +21.5    0        +7.7     0 short   0     -
hold_recovery, trial5             GDS          +18.8    0        +9.8     0 short   0     -
hold_recovery, trial6             GDS          +23.9    0        +8.7     0 short   0     -
hold_recovery, trial8 (fails)     GDS          +25.9    0        +10.8    0 short   0     -
hold_recovery, trial9             GDS          +13.6    0        +10.7    0 short   0     -
release_1_2, 66698ef (fails)      sign-off     +27.0    0        +10.6    0 short   0     -
hold_recovery, trial11            GDS          +26.3    0        +11.5    0 short   0     -
release_1_2, 6ae6100              sign-off     +33.0    0        +11.4    0 short   0     -
release_1_3, trial1               ECO repair   -869.8   -        +11.5    -         -     -
release_1_3, trial3               ECO repair   -70.7    -        +11.5    -         0     -
release_1_3, trial4 (footprint)   ECO repair   -40.5    -        +11.5    -         0     -
release_1_3, trial4 (fails equiv) ECO repair   +15.5    -        +10.0    -         0     -
release_1_3, trial7               ECO repair   +15.4    -        +10.0    -         0     -
release_1_3, c67adb3              sign-off     +19.5    0        +9.9     -         0     -
grade_1500, trial1 (1.3 RTL)      placement    -26.4    -49.1    -        -         -     33,460 syn
grade_1500, trial1                sign-off     +29.7    0        +8.2     0 short   0     -
grade_1500, trial2 (fails hold)   sign-off     +36.0    0        -0.4     0 short   0     -
grade_1500, trial3                placement    +11.8    0        -        -         -     33,458 syn
release_1_4, 1504f6d at 667 ps    sign-off     +31.1    0        +3.1     0 short   0     -
release_1_4, 1504f6d at 709 ps    sign-off     +57.4    0        +3.1     0 short   0     -
derivative_8e, synthesis          synthesis    -182     -        -        -         -     52,271 syn
derivative_8e, trial1             GDS          +0.9     0        +4.9     0 short   0     59,502 pl
derivative_8e, trial1             sign-off     +18.9    0        +4.2     -         -     -
derivative_8e, trial2             GDS          +10.1    0        +4.9     0 short   0     59,502 pl
derivative_8e, trial3             placement    -106.7   -22,020  -        -         -     -
derivative_8e, trial3             GDS          +13.8    0        +4.0     0 short   0     59,569 pl
derivative_8e, trial3, b435913    sign-off     +23.0    0        +3.6     0 short   0     59,173 pl
derivative_8e, trial4             GDS          +21.4    0        +3.8     0 short   0     -
derivative_8e, trial4             sign-off     +21.8    0        +3.9     0 short   0     -
release_1_5, first try            placement    -26.7    -375.6   -        -         -     -
release_1_5, first try            GDS          +16.0    0        +5.5     -         0     -
release_1_5, local copies         placement    +7.0     0        -        -         -     -
release_1_5, local copies         GDS          +13.1    0        +5.4     -         0     -
release_1_5, derivative           placement    +12.6    0        -        -         -     -
release_1_5, derivative           GDS          +16.1    0        +3.3     -         0     -
release_1_5, derivative           sign-off     +16.4    0        +3.3     -         -     -
release_1_5, a5d9933 at 667 ps    sign-off     +19.1    0        +4.5     0 short   0     38,182 pl
release_1_5, a5d9933 at 709 ps    sign-off     +53.5    0        +4.5     0 short   0     38,182 pl
hec_locate, corrected HopID       placement    -144.5   -24,272  -        -         -     -
hec_locate, match                 placement    -6.6     -20.4    -        -         -     -
hec_locate, match and skid count  placement    -172.9   -24,220  -        -         -     -
hec_locate, syndrome stage        placement    +14.0    0        -        -         -     -
hec_locate, syndrome stage        GDS          +27.1    0        +6.1     -         0     -
hec_locate, derivative            placement    +12.7    0        -        -         -     -
hec_locate, derivative            GDS          +14.9    0        +4.6     -         0     -
hec_locate, derivative            sign-off     +16.1    0        +5.2     -         -     -
hec_locate, 04852ba at 667 ps     sign-off     +37.8    0        +7.4     0 short   0     37,983 pl
hec_locate, 04852ba at 709 ps     sign-off     +60.4    0        +7.4     0 short   0     37,983 pl
signoff_1_5, 4bc3f95 at 667 ps    sign-off     +37.8    0        +7.4     0 short   0     37,983 pl
signoff_1_5, 4bc3f95 at 709 ps    sign-off     +60.4    0        +7.4     0 short   0     37,983 pl
================================= ============ ======== ======== ======== ========= ===== ============
