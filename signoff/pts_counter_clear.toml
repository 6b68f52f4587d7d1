# Sign-off configuration of pts, release 1.1: status counters that a write
# clears, as a functional ECO on the routed 1.0 database
include = "signoff/pts.common.toml"
design = "build/pts_counter_clear/src/design.json"

# The patched RTL's netlist, so that equivalence proves the ECO database
# against the new RTL, and the database after the patch and timing repair
[files]
synth = "build/pts_counter_clear/1_synth.v"
odb = "build/pts_counter_clear/repair/11_eco.odb"
gds = "build/pts_counter_clear/repair/11_eco.gds"

[frozen]
start = "build/pts/11_eco.odb"
keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
# The gates that flow/eco_patch.tcl removed, as reports/10_patch_removed.txt
# of the ECO build lists them: the 1.0 next-state logic of the counters,
# which drives nothing once the new cones take its place.
except = [
  "u_config.g_913", "u_config.g_893", "u_config.g_891", "u_config.g_889", "u_config.g_887",
  "u_config.g_885", "u_config.g_920", "u_config.g_911", "u_config.g_909", "u_config.g_907",
  "u_config.g_905", "u_config.g_903", "u_config.g_901", "u_config.g_899", "u_config.g_897",
  "u_config.g_895", "u_config.g_861", "u_config.g_841", "u_config.g_839", "u_config.g_837",
  "u_config.g_835", "u_config.g_833", "u_config.g_942", "u_config.g_859", "u_config.g_857",
  "u_config.g_855", "u_config.g_853", "u_config.g_851", "u_config.g_849", "u_config.g_847",
  "u_config.g_845", "u_config.g_843", "u_config.g_809", "u_config.g_789", "u_config.g_787",
  "u_config.g_785", "u_config.g_783", "u_config.g_781", "u_config.g_917", "u_config.g_807",
  "u_config.g_805", "u_config.g_803", "u_config.g_801", "u_config.g_799", "u_config.g_797",
  "u_config.g_795", "u_config.g_793", "u_config.g_791", "u_pcie_ingress.g_611",
  "u_pcie_ingress.g_591", "u_pcie_ingress.g_589", "u_pcie_ingress.g_587", "u_pcie_ingress.g_585",
  "u_pcie_ingress.g_583", "u_pcie_ingress.g_1695", "u_pcie_ingress.g_609",
  "u_pcie_ingress.g_607", "u_pcie_ingress.g_605", "u_pcie_ingress.g_603", "u_pcie_ingress.g_601",
  "u_pcie_ingress.g_599", "u_pcie_ingress.g_597", "u_pcie_ingress.g_595", "u_pcie_ingress.g_593",
  "u_rx_events.g_320", "u_rx_events.g_300", "u_rx_events.g_298", "u_rx_events.g_296",
  "u_rx_events.g_294", "u_rx_events.g_292", "u_rx_events.g_494", "u_rx_events.g_318",
  "u_rx_events.g_316", "u_rx_events.g_314", "u_rx_events.g_312", "u_rx_events.g_310",
  "u_rx_events.g_308", "u_rx_events.g_306", "u_rx_events.g_304", "u_rx_events.g_302",
  "u_config.g_912", "u_config.g_892", "u_config.g_890", "u_config.g_888", "u_config.g_886",
  "u_config.g_883", "u_config.g_884", "u_config.g_910", "u_config.g_908", "u_config.g_906",
  "u_config.g_904", "u_config.g_902", "u_config.g_900", "u_config.g_898", "u_config.g_896",
  "u_config.g_880", "u_config.g_894", "u_config.g_860", "u_config.g_840", "u_config.g_838",
  "u_config.g_836", "u_config.g_831", "u_config.g_834", "u_config.g_25", "u_config.g_832",
  "u_config.g_858", "u_config.g_856", "u_config.g_854", "u_config.g_852", "u_config.g_850",
  "u_config.g_824", "u_config.g_848", "u_config.g_846", "u_config.g_844", "u_config.g_826",
  "u_config.g_842", "u_config.g_808", "u_config.g_788", "u_config.g_786", "u_config.g_784",
  "u_config.g_782", "u_config.g_779", "u_config.g_780", "u_config.g_253", "u_config.g_806",
  "u_config.g_804", "u_config.g_802", "u_config.g_800", "u_config.g_798", "u_config.g_796",
  "u_config.g_794", "u_config.g_792", "u_config.g_774", "u_config.g_790", "u_pcie_ingress.g_610",
  "u_pcie_ingress.g_590", "u_pcie_ingress.g_588", "u_pcie_ingress.g_586", "u_pcie_ingress.g_581",
  "u_pcie_ingress.g_584", "u_pcie_ingress.g_582", "u_pcie_ingress.g_608", "u_pcie_ingress.g_606",
  "u_pcie_ingress.g_604", "u_pcie_ingress.g_602", "u_pcie_ingress.g_600", "u_pcie_ingress.g_598",
  "u_pcie_ingress.g_596", "u_pcie_ingress.g_594", "u_pcie_ingress.g_580", "u_pcie_ingress.g_592",
  "u_rx_events.g_319", "u_rx_events.g_290", "u_rx_events.g_299", "u_rx_events.g_287",
  "u_rx_events.g_297", "u_rx_events.g_293", "u_rx_events.g_295", "u_rx_events.g_288",
  "u_rx_events.g_291", "u_rx_events.g_317", "u_rx_events.g_315", "u_rx_events.g_313",
  "u_rx_events.g_311", "u_rx_events.g_309", "u_rx_events.g_307", "u_rx_events.g_305",
  "u_rx_events.g_303", "u_rx_events.g_301", "u_config.g_882", "u_config.g_881", "u_config.g_871",
  "u_config.g_873", "u_config.g_875", "u_config.g_876", "u_config.g_877", "u_config.g_878",
  "u_config.g_879", "u_config.g_827", "u_config.g_830", "u_config.g_820", "u_config.g_822",
  "u_config.g_823", "u_config.g_828", "u_config.g_829", "u_config.g_825", "u_config.g_776",
  "u_config.g_777", "u_config.g_778", "u_config.g_766", "u_config.g_767", "u_config.g_769",
  "u_config.g_771", "u_config.g_772", "u_config.g_773", "place3945", "u_pcie_ingress.g_578",
  "u_pcie_ingress.g_571", "u_pcie_ingress.g_573", "u_pcie_ingress.g_574", "u_pcie_ingress.g_575",
  "u_pcie_ingress.g_576", "u_pcie_ingress.g_577", "u_pcie_ingress.g_579", "u_rx_events.g_285",
  "u_rx_events.g_286", "u_rx_events.g_281", "u_rx_events.g_282", "u_rx_events.g_284",
  "u_rx_events.g_289", "u_config.g_869", "u_config.g_874", "u_config.g_872", "u_config.g_819",
  "u_config.g_821", "u_config.g_812", "u_config.g_810", "u_config.g_775", "u_config.g_765",
  "u_config.g_770", "u_config.g_768", "u_pcie_ingress.g_572", "u_pcie_ingress.g_570",
  "u_rx_events.g_283", "u_rx_events.g_267", "u_rx_events.g_280", "u_config.g_866",
  "u_config.g_868", "u_config.g_814", "u_config.g_818", "u_config.g_811", "u_config.g_298",
  "u_config.g_764", "u_config.g_761", "u_config.g_763", "u_pcie_ingress.g_569",
  "u_rx_events.g_274", "u_rx_events.g_266", "u_config.g_862", "u_config.g_867", "u_config.g_813",
  "u_config.g_815", "u_config.g_816", "u_config.g_817", "u_config.g_760", "u_config.g_758",
  "u_config.g_759", "u_pcie_ingress.g_568", "u_rx_events.g_273", "u_pcie_ingress.g_551",
  "u_pcie_ingress.g_552", "u_pcie_ingress.g_567", "u_pcie_ingress.g_550", "u_pcie_ingress.g_553",
  "u_pcie_ingress.g_566"
]
reason = "the patch removes the 1.0 gates of the counters' next-state logic, which drive nothing once the new cones take their place"

# Goals of the ECO, estimated from the patch plan (reports/10_plan.txt)
# before the run. The plan copies 312 gates for the 80 counter bits, so we
# allow 312 and about 40 hold and repair buffers on the new paths.
[[goal]]
figure = "cells_added"
max = 360

# The 312 new gates' output nets, the 152 nets that they take as inputs,
# the counters' old input nets and the inputs of the removed gates come to
# 475 nets with changed pins. The first estimate allowed a third more for
# neighbours that the router moves, as in run 11, and two nets a repair
# buffer: 800. The first patch run then stopped with DRT-1231 on the scan
# enable pin of a counter flop whose D net alone had changed, so the patch
# now also routes again the 569 other signal nets of the cells that the 475
# reach (1,044 in all). With a third more for neighbours and the repair, we
# allow 1,500.
[[goal]]
figure = "nets_rerouted"
max = 1500
