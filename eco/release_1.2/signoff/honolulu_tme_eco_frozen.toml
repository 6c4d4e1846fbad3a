# Written by scripts/eco/frozen_except.py from the ECO stage's report (make eco-frozen-list).
# 235 cells of the changed registers' old cones removed, 17 registers added.
[frozen]
except = [
  "_070278_",
  "_070279_",
  "_070280_",
  "_070281_",
  "_070282_",
  "_070283_",
  "_070284_",
  "_070285_",
  "_070286_",
  "_070287_",
  "_070289_",
  "_070290_",
  "_070291_",
  "_070292_",
  "_070293_",
  "_070294_",
  "_070295_",
  "_070296_",
  "_070297_",
  "_070298_",
  "_070301_",
  "_070302_",
  "_070304_",
  "_070305_",
  "_070306_",
  "_070307_",
  "_070308_",
  "_070309_",
  "_070310_",
  "_070312_",
  "_070313_",
  "_070314_",
  "_070315_",
  "_070317_",
  "_070318_",
  "_070319_",
  "_070320_",
  "_070321_",
  "_070322_",
  "_070323_",
  "_070324_",
  "_070326_",
  "_070327_",
  "_070328_",
  "_070329_",
  "_070330_",
  "_070331_",
  "_070332_",
  "_070333_",
  "_070334_",
  "_070335_",
  "_070336_",
  "_070337_",
  "_070338_",
  "_070339_",
  "_070340_",
  "_070341_",
  "_070342_",
  "_070343_",
  "_070344_",
  "_070345_",
  "_070346_",
  "_070347_",
  "_070348_",
  "_070349_",
  "_070350_",
  "_070351_",
  "_070352_",
  "_070353_",
  "_070354_",
  "_070355_",
  "_070356_",
  "_070357_",
  "_070358_",
  "_070359_",
  "_070360_",
  "_070361_",
  "_070362_",
  "_070363_",
  "_070364_",
  "_070365_",
  "_070366_",
  "_070367_",
  "_070368_",
  "_070369_",
  "_070370_",
  "_070371_",
  "_070372_",
  "_070373_",
  "_070374_",
  "_070375_",
  "_070376_",
  "_070377_",
  "_070378_",
  "_070379_",
  "_070380_",
  "_070382_",
  "_070383_",
  "_070388_",
  "_070389_",
  "_070392_",
  "_070393_",
  "_070394_",
  "_070395_",
  "_070396_",
  "_070397_",
  "_070398_",
  "_070401_",
  "_070402_",
  "_070403_",
  "_070404_",
  "_070405_",
  "_070406_",
  "_070407_",
  "_070408_",
  "_070409_",
  "_070410_",
  "_070411_",
  "_070414_",
  "_070415_",
  "_070416_",
  "_070417_",
  "_070418_",
  "_070419_",
  "_070420_",
  "_070421_",
  "_070422_",
  "_070423_",
  "_070424_",
  "_070425_",
  "_070426_",
  "_070427_",
  "_070428_",
  "_070429_",
  "_070430_",
  "_070431_",
  "_070432_",
  "_070433_",
  "_070434_",
  "_070435_",
  "_070436_",
  "_070437_",
  "_070438_",
  "_070439_",
  "_070440_",
  "_070441_",
  "_070442_",
  "_070443_",
  "_070444_",
  "_070445_",
  "_070446_",
  "_070447_",
  "_070448_",
  "_070449_",
  "_070450_",
  "_070451_",
  "_070452_",
  "_070453_",
  "_070454_",
  "_070455_",
  "_070456_",
  "_070457_",
  "_070458_",
  "_070459_",
  "_070460_",
  "_070461_",
  "_070462_",
  "_070463_",
  "_070464_",
  "_070465_",
  "_070466_",
  "_070467_",
  "_070468_",
  "_070469_",
  "_070470_",
  "_070471_",
  "_070472_",
  "_070473_",
  "_070599_",
  "_080506_",
  "_080507_",
  "load_slew28470",
  "load_slew28471",
  "load_slew28472",
  "load_slew28473",
  "load_slew28474",
  "load_slew28475",
  "load_slew28476",
  "load_slew28477",
  "load_slew29093",
  "load_slew30557",
  "rebuffer10601",
  "rebuffer10602",
  "rebuffer15277",
  "rebuffer15278",
  "rebuffer15279",
  "rebuffer15283",
  "rebuffer15285",
  "rebuffer16113",
  "rebuffer16114",
  "rebuffer16115",
  "rebuffer16221",
  "rebuffer16910",
  "rebuffer16912",
  "rebuffer16914",
  "rebuffer16915",
  "rebuffer22068",
  "rebuffer22123",
  "rebuffer23460",
  "rebuffer23461",
  "rebuffer23462",
  "rebuffer23463",
  "rebuffer23465",
  "rebuffer23466",
  "rebuffer23467",
  "rebuffer23468",
  "rebuffer23469",
  "rebuffer23470",
  "rebuffer23471",
  "rebuffer23472",
  "rebuffer23475",
  "rebuffer23477",
  "rebuffer23481",
  "rebuffer23482",
  "rebuffer23490",
  "rebuffer23491",
  "rebuffer23500",
  "rebuffer23569",
  "rebuffer25966",
  "rebuffer31995",
  "rebuffer31996",
  "rebuffer31997",
  "rebuffer32587",
  "rebuffer32588",
  "remap33621",
  "u_registers.u_core.commit_parity$_SDFF_PP0_",
  "u_registers.u_core.swap_max[0]$_SDFFE_PP0P_",
  "u_registers.u_core.swap_max[10]$_SDFFE_PP0P_",
  "u_registers.u_core.swap_max[11]$_SDFFE_PP0P_",
  "u_registers.u_core.swap_max[12]$_SDFFE_PP0P_",
  "u_registers.u_core.swap_max[13]$_SDFFE_PP0P_",
  "u_registers.u_core.swap_max[14]$_SDFFE_PP0P_",
  "u_registers.u_core.swap_max[15]$_SDFFE_PP0P_",
  "u_registers.u_core.swap_max[1]$_SDFFE_PP0P_",
  "u_registers.u_core.swap_max[2]$_SDFFE_PP0P_",
  "u_registers.u_core.swap_max[3]$_SDFFE_PP0P_",
  "u_registers.u_core.swap_max[4]$_SDFFE_PP0P_",
  "u_registers.u_core.swap_max[5]$_SDFFE_PP0P_",
  "u_registers.u_core.swap_max[6]$_SDFFE_PP0P_",
  "u_registers.u_core.swap_max[7]$_SDFFE_PP0P_",
  "u_registers.u_core.swap_max[8]$_SDFFE_PP0P_",
  "u_registers.u_core.swap_max[9]$_SDFFE_PP0P_",
]
