Runs
====

Each row is one run of the flow that decided something. Its record in the level's folder gives
the report lines, the cause and the fix. Slack is setup at SS with 5% derates and 35 ps of
uncertainty, under ideal clocks until the tree is built. Hold is the flow's worst hold slack
over both corners once the tree is built, and on a routed layout both slacks are the
sign-off's. Overflow comes from a trial global route on the placed database where routing
was not run. DRC counts the router's violations. Area is that of cells and macros, with the
utilization of the core.

======================================== ========== ========= ======== ====== ========= ===== ===================
Run                                      Stage      WNS (ps)  TNS (ps) Hold   Overflow  DRC   Area (um2)
======================================== ========== ========= ======== ====== ========= ===== ===================
gpf_bank/01_first_synthesis              synthesis  -9 (est.) 0        n/a    n/a       n/a   7,759 (52.0%)
gpf_bank/02_scan_enable, before          placement  -15.6     -536.9   n/a    n/a       n/a   8,734 (58%)
gpf_bank/02_scan_enable, after           placement  +122.1    0        n/a    n/a       n/a   8,690 (58%)
gpf_bank/03_congestion, centred          placement  +79.9     0        n/a    790       n/a   8,690 (58%)
gpf_bank/03_congestion, pair west        placement  +93.4     0        n/a    250       n/a   8,711 (58%)
gpf_bank/03_congestion, pins 0.08        placement  +100.1    0        n/a    127       n/a   8,703 (58%)
gpf_bank/05_logic_column, D 4, col 36    placement  +147.2    0        n/a    13        n/a   8,630 (57%)
gpf_bank/05_logic_column, D 4, col 44    placement  +161.4    0        n/a    11        n/a   8,611 (57%)
gpf_bank/06_pins_on_m5                   placement  +107.0    0        n/a    17        n/a   8,613 (57%)
gpf_bank/06_pins_on_m5, east half        placement  +61.7     0        n/a    2         n/a   8,615 (57%)
gpf_bank/07_clock_tree, chains placed    global rt  +63.6     0        +10.2  2         n/a   n/a
gpf_bank/07_clock_tree, chains by leaf   global rt  +63.8     0        n/a    6         n/a   n/a
gpf_bank/07_clock_tree, M5 and M6 15%    global rt  +63.8     0        +10.5  0         n/a   n/a
gpf_bank/08_route_and_signoff, first     routed     +92.8     0        +7.2   0         0     8,891 (59%)
gpf_bank/08_route_and_signoff, SRAMs     routed     +91.2     0        +4.2   0         0     8,870 (59%)
gpf_bank/09_ir_and_hold                  routed     +83.2     0        +14.7  0         0     8,888 (59%)
gpf_top/01_setup_repair, no repair       placement  -293.2    -12,319  n/a    n/a       n/a   not recorded
gpf_top/01_setup_repair, repair          placement  +94.7     0        n/a    n/a       n/a   74,008 (82%)
gpf_top/02_stacked_staging, gap 5        placement  +108.8    0        n/a    157       n/a   not recorded
gpf_top/02_stacked_staging, gap 10       placement  +113.9    0        n/a    90        n/a   75,269 (80%)
gpf_top/03_partition_views               placement  +136.9    0        n/a    97        n/a   75,248 (80%)
gpf_top/03_partition_views, SE timed     placement  +118.0    0        n/a    106       n/a   75,324 (81%)
gpf_top/04_crossbar_ranks, halo 1 um     placement  +102.3    0        n/a    1,840     n/a   not recorded
gpf_top/04_crossbar_ranks, behind halo   placement  +86.0     0        n/a    951       n/a   not recorded
gpf_top/05_clock_tree, first tree        global rt  -214.8    -223.5   -13.2  3,217     n/a   not recorded
gpf_top/05_clock_tree, chains by leaf    global rt  +36.7     0        +5.9   15,045    n/a   not recorded
gpf_top/05_clock_tree, compact leaves    global rt  +35.0     0        -10.1  3,144     n/a   not recorded
gpf_top/05_clock_tree, half NDR          global rt  +35.0     0        +6.9   1,810     n/a   not recorded
gpf_top/05_clock_tree, margin -1, M6 M7  global rt  +35.0     0        +6.8   398       4     not recorded
gpf_top/06_routed                        routed     +47.7     0        +3.5   328       0     76,509 (82%)
gpf_bank/10_small_sram_straps            routed     +86.0     0        +13.5  0         0     8,820 (59%)
gpf_top/07_full_signoff, dense M8 M9     routed     n/a       n/a      -3.1   243       0     not recorded
gpf_top/07_full_signoff, ECO and fill    routed     +31.3     0        +1.2   243       0     not recorded
gpf_top/08_sram_clock_buffers, run 08    routed     +31.3     0        +1.2   243       0     not recorded
gpf_top/08_sram_clock_buffers, run 09    routed     +60.7     0        +1.7   246       0     75,928 (81%)
gpf_top/09_release_run, trial 1          routed     +39.5     0        +6.0   n/a       0     not recorded
gpf_top/09_release_run, trial 2          routed     +74.8     0        +7.6   1,254     0     76,432 (82%)
gpf_top/09_release_run, release          routed     +58.6     0        +6.7   246       0     not recorded
gpf_top/10_release_signoff, bank, run B  routed     +86.0     0        +13.5  0         0     not recorded
gpf_top/10_release_signoff, top, run B   routed     +58.6     0        +6.7   246       0     not recorded
gpf_bank/11_complement_registers, first  placement  n/a       n/a      n/a    n/a       n/a   not recorded
gpf_bank/11_complement_registers, 16 ps  routed     +89.3     0        +6.0   26        0     8,708 (59.8%)
gpf_bank/11_complement_registers, 24 ps  routed     n/a       n/a      n/a    37        0     9,026 (61%)
gpf_top/11_recovered_area, first run     routed     +71.7     0        +3.4   122       0     74,702 (82%)
gpf_bank/12_vss_drop, release rebuilt    routed     +89.3     0        +6.0   26        0     8,708 (59.8%)
gpf_bank/12_vss_drop, 0.544 um pins      routed     +74.7     0        +14.8  41        0     not recorded
gpf_bank/12_vss_drop, no port buffer     routed     +94.8     0        +11.3  n/a       0     8,708 (59.8%)
gpf_bank/12_vss_drop, BUFx2 on gate      routed     +86.3     0        +14.0  n/a       0     not recorded
gpf_bank/12_vss_drop, BUFx6f on gate     routed     +100.0    0        +13.4  n/a       0     8,716 (59.9%)
gpf_top/13_register_policy, free         routed     +71.4     0        +8.7   461       0     not recorded
gpf_top/13_register_policy, keep         routed     +88.4     0        +8.6   n/a       0     not recorded
gpf_top/13_register_policy, keep, 1.2    routed     +72.4     0        +6.1   n/a       0     not recorded
gpf_top/15_release_1_2, bank             routed     +100.0    0        +13.4  n/a       0     8,716 (59.9%)
gpf_top/15_release_1_2, top              routed     +72.4     0        +6.1   n/a       0     not recorded
gpf_top/16_drain_timeout_eco, run 2      ECO routed -1079.4   -55983   -201.8 525       0     not recorded
gpf_top/16_drain_timeout_eco, run 4      ECO routed +31.3     0        -1.2   270       206   not recorded
gpf_top/16_drain_timeout_eco, run 5      ECO routed +45.9     0        +7.9   112       0     not recorded
gpf_top/16_drain_timeout_eco, run 6      ECO routed +59.0     0        +4.0   89        0     not recorded
gpf_top/16_drain_timeout_eco, run 7      ECO routed +75.1     0        +4.0   104       0     not recorded
gpf_top/16_drain_timeout_eco, release    ECO routed +73.2     0        +0.6   n/a       n/a   10,672.6 (cells)
gpf_top/16_drain_timeout_eco, run 8      ECO routed +75.1     0        +7.8   22        0     not recorded
gpf_top/16_drain_timeout_eco, run 9      ECO routed +74.1     0        +7.7   34        0     not recorded
gpf_top/16_drain_timeout_eco, run 10     ECO routed +74.0     0        +7.8   20        0     not recorded
gpf_top/16_drain_timeout_eco, release 2  ECO routed +73.6     0        +5.3   n/a       0     10,673.6 (cells)
gpf_top/17_host_port_eco, run 2          ECO routed +62.9     0        +7.8   3         0     not recorded
gpf_top/17_host_port_eco, run 3          ECO routed +49.8     0        +7.8   9         0     not recorded
gpf_top/17_host_port_eco, run 4          ECO routed -33.3     -56.9    -4.7   0         0     not recorded
gpf_top/17_host_port_eco, run 5          ECO routed +71.9     0        -17.7  12        0     not recorded
gpf_top/17_host_port_eco, run 6          ECO routed +71.9     0        -5.5   0         0     not recorded
gpf_top/17_host_port_eco, run 7          ECO routed +71.9     0        +5.3   0         0     not recorded
gpf_top/17_host_port_eco, run 8          ECO routed +71.9     0        +8.3   0         0     not recorded
gpf_top/17_host_port_eco, release        ECO routed +70.5     0        +5.9   n/a       0     10,774.3 (cells)
gpf_top/18_context_numbering, release    ECO routed +70.5     0        +5.9   n/a       0     10,774.3 (cells)
======================================== ========== ========= ======== ====== ========= ===== ===================
