run,date,commit,stage,lanes,setup_slack_ns,tns_ns,hold_slack_ns,overflow,drc,area_um2
r001,2026-12-25,bc9b2d5+,trial clock tree,4,0.180,0.000,-0.730,n/a,n/a,5339655
r002,2026-12-25,bc9b2d5+,synthesis,3,n/a,n/a,n/a,n/a,n/a,3577464
r003,2026-12-25,bc9b2d5+,synthesis,2,n/a,n/a,n/a,n/a,n/a,2392746
r004,2026-12-25,7a0f6f3,trial clock tree,4,0.161,0.000,-0.660,n/a,n/a,5340702
r005,2026-12-25,ee0711d,synthesis,3,-2.92,n/a,n/a,n/a,n/a,3307892
r006,2026-12-25,ee0711d+,placement,3,0.359,0.000,-0.646,n/a,n/a,3790119
r007,2026-12-25,ee0711d+,clock tree,3,0.30,0.000,0.050,n/a,n/a,3943677
r008,2026-12-25,ee0711d+,final views,3,0.282,0.000,0.064,0,0,3962578
r009,2026-12-25,ecc74ba,final views,3,0.172,0.000,0.022,0,0,3989905
r010,2026-12-25,597fa3a,final views,3,0.248,0.000,0.020,0,0,3989261
r011,2026-12-25,597fa3a,sign-off (whole; drc unfinished),3,0.285,0.000,0.055,0,0,3989261
r012,2026-12-26,300bcef,sign-off (whole; stale pending rows),3,0.285,0.000,0.055,0,0,3989261
r013,2026-12-26,36d668a,sign-off (whole; SIGNOFF PASS),3,0.285,0.000,0.055,0,0,3989261
r014,2026-12-26,1ae05ad,ECO sign-off (stopped; setup miss),3,-0.007,-0.007,0.055,0,n/a,n/a
r015,2026-12-26,8c2e07b,ECO sign-off (whole; SIGNOFF PASS),3,0.162,0.000,0.053,0,0,4026621
r016,2026-12-26,9065e20,final views (spare gates),3,0.257,0.000,0.025,0,0,3990970
r017,2026-12-26,91d051c,ECO slack check (fixed),3,0.173,0.000,0.058,0,n/a,n/a
r018,2026-12-26,749778e,sign-off (release; SIGNOFF PASS),3,0.298,0.000,0.057,0,0,3991327
r019,2026-12-26,749778e,ECO sign-off (release; SIGNOFF PASS),3,0.173,0.000,0.058,0,0,4027855
r020,2026-12-26,22b4d0c,loop slack (layouts of r018 and r025; no new layout),3,0.262,n/a,n/a,n/a,n/a,n/a
r021,2026-12-26,22b4d0c,flow against sign-off (layouts of r018 and r025; no new layout),3,n/a,n/a,n/a,n/a,n/a,n/a
r022,2026-12-26,6c46737,signature history (RTL; all pairs identical),3,n/a,n/a,n/a,n/a,n/a,n/a
r023,2026-12-26,724024d,ECO sign-off (whole; smaller patch; SIGNOFF PASS),3,0.298,0.000,0.063,0,0,3995622
r024,2026-12-26,21771d9,hand-off views of the base layout (no new layout),3,n/a,n/a,n/a,n/a,n/a,n/a
r026,2026-12-26,3c83378,hand-off views of the ECO layout (no new layout),3,n/a,n/a,n/a,n/a,n/a,n/a
r025,2026-12-26,22b4d0c,ECO sign-off (whole; ordered patch; SIGNOFF PASS),3,0.298,0.000,0.063,0,0,3995624
r027,2026-12-26,22b4d0c,hand-off views of the ECO layout of r025 (no new layout),3,n/a,n/a,n/a,n/a,n/a,n/a
r028,2026-12-26,22b4d0c,release 1.0 (both revisions from a fresh clone; SIGNOFF PASS twice),3,0.298,0.000,0.057,0,0,3991327
r029,2026-12-26,355d759,extra DRC rules on the base layout of 1.0 (8 of 9 decks clean; 1 stopped),3,n/a,n/a,n/a,n/a,0,n/a
r030,2026-12-26,147c585,metal fill of both revisions; LVS with fill; timing with fill (flow's timer; worst of both),3,0.007,n/a,0.034,n/a,n/a,n/a
r031,2026-12-26,147c585,full rule deck and density on the filled base GDS (rules clean; AFil.g and TM2.c chip's),3,n/a,n/a,n/a,n/a,0,n/a
r032,2026-12-26,af5aa59,full rule deck and density on the filled ECO GDS (stopped; extra0 without a verdict; others clean),3,n/a,n/a,n/a,n/a,0,n/a
r033,2026-12-26,6c0148c,release 1.1 (both revisions from a fresh clone with fill; SIGNOFF PASS twice),3,0.298,0.000,0.057,0,0,3991327
r034,2026-12-26,89c0281,full rule deck and density on the filled ECO GDS (every rule clean; AFil.g and TM2.c chip's),3,n/a,n/a,n/a,n/a,0,n/a
r035,2026-12-27,3d71c93,reach of the spare gates for release 1.2 (edit on the spares fails timing and slew in every lane: base-layer change),3,-8.289,n/a,n/a,n/a,n/a,n/a
r036,2026-12-27,3d71c93,release 1.2 revisions (mfta_alarm and mfta_eco_alarm: base-layer change; SIGNOFF PASS in both whole runs),3,0.298,0.000,0.063,0,0,3992791
r037,2026-12-27,9a521af,full rule deck and density on the filled mfta_alarm GDS (every rule clean; AFil.g and TM2.c chip's),3,n/a,n/a,n/a,n/a,0,n/a
r038,2026-12-27,8d091e5,release run of 1.2 (four levels from a fresh clone; SIGNOFF PASS four times; hand-off with 1.1 at r033's sums),3,0.298,0.000,0.057,0,0,3996210
r039,2026-12-27,daebe47,full rule deck and density on the filled mfta_eco_alarm GDS (every rule clean; AFil.g and TM2.c chip's),3,n/a,n/a,n/a,n/a,0,n/a
r040,2026-12-28,ebfa139,new layouts of base and ECO (flow's final report; global route over adjusted capacity on 1054 edges with free tracks; scan_en in shift misses the crossing bound at 96 reg_clk pins),3,0.138,n/a,0.058,1223,0,4231129
r041,2026-12-28,7d90132,sign-off of release 1.3 from a fresh clone with --record (SIGNOFF OPEN twice: only scan_en's 96 reg_clk pins in mode shift; own checks passed),3,0.252,n/a,0.063,0,0,4231129
r042,2026-12-28,61e9dca,denser Metal2 and Metal3 fill; LVS and the kit's main and density rules on both filled GDS (clean but AFil.g and TM2.c; extra rules not run); hand-off collected,3,n/a,n/a,n/a,n/a,0,n/a
r043,2026-12-28,61e9dca,extra rule decks on the base's filled GDS (stopped at the session's end; extra0 without a verdict; all other decks clean but AFil.g and TM2.c),3,n/a,n/a,n/a,n/a,0,n/a
r044,2026-12-28,423926a,repair on the routed layouts with their fill (route repair stage and ECO fix on filled x 1.12 extraction; make fill-timing passes in both; slow models clk minimum period 7.494 ns),3,0.261,0.000,0.068,1223,0,4245655
r045,2026-12-28,423926a,sign-off of release 1.4 from a fresh clone with --record (SIGNOFF OPEN twice: only scan_en's 96 reg_clk pins in mode shift; own checks passed),3,0.361,n/a,0.072,0,0,4245655
