run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2
placement 316a787,placed,,,,4109,,1081544
placement dc6d0bc,placed,-1.195,-16.086,-0.528,2181,,1082222
placement 15c50db,placed,-1.667,-13.592,-0.553,307,,1115176
synthesis e8e4bca,synthesized,-2.765,-184.278,,,,923978
placement corridor trial,placed,-1.069,-12.839,,6770,,
placement 9ea589f,placed,-1.036,-13.475,-0.607,1033,,1092057
placement 6f53c84 front-end rows as planned,placed,-1.882,-6.394,,451,,
placement db13787,placed,-1.506,-6.563,-0.560,254,,1133976
routing route a8c98e4,routed,,,,514,30,1145420
routing ctc 6f53c84,routed,-3.274,-8.424,-0.421,218,0,1164260
routing ctc2 6f53c84,routed,-3.287,-8.444,-0.419,191,0,1163810
placement 8c84cdf,placed,0.265,0.000,-0.563,1,,1132648
routing t4 ea2e09d,routed,-1.287,-5.054,0.094,90,0,1166250
routing final1 8c84cdf,routed,0.298,0,0.063,103,0,
routing final4 2129248,routed,-1.138,-150.9,0.075,31,0,1169490
routing final6 2129248,routed,0.321,0,0.075,31,0,1169260
sign-off 4e4adb1 (timing and rtl 1e3af4e),routed,0.255,0.000,0.072,,11522,1169400
sign-off 1dc8224,routed,0.321,0.000,0.075,,9613,1169300
sign-off 2face14,routed,0.321,0.000,0.075,,0,1169300
routing eco f23ba6e,routed,0.161,0.000,0.077,,,
sign-off 6965aa8,routed,0.161,0.000,0.077,,0,1169290
build 5c6e384 (release attempt),routed,,,,,,
partial sign-off 5c6e384,routed,0.064,0.000,0.010,,,1170600
record run 7c4fe0f,routed,0.064,0.000,0.045,,,1170522
release run 4c5849d,routed,0.064,0.000,0.045,,0,1170522
routing gates 2acd017,routed,0.044,0.000,0.033,46,0,1186686
sign-off partial b5ff384 (38 gates),routed,-0.033,-0.033,,,0,
sign-off partial 50ec58a,routed,0.126,0.000,-0.029,,0,
record run 1.1,routed,0.126,0.000,-0.017,,0,1191530
release run 82d646d,routed,0.126,0.000,-0.017,,0,1191530
sign-off partial 6c522a2 (decaps lost),routed,0.120,0.000,0.019,,0,
record run c712701,routed,0.120,0.000,0.019,,0,1191533
release run 63ed0ca,routed,0.120,0.000,0.019,,0,1191533
check run 743b5be,routed,0.120,0.000,0.019,,0,1191533
ECO trial 5f8e4e7 (first ECO layout),routed,-0.130,-0.273,,,,
ECO trial 4baa07a,routed,0.120,0.000,0.019,,,
record run 5f8e4e7,routed,0.120,0.000,0.019,,,1191533
record run 4baa07a (ECO level),routed,0.120,0.000,0.019,,,1192090
release run 7e89cf5,routed,0.120,0.000,0.019,,0,1191533
release run 7e89cf5 (ECO level),routed,0.120,0.000,0.019,,0,1192090
re-spin placement 1 (68 islands),placed,0.113,0.000,-0.502,,,
re-spin layout 1 (68 islands),routed,-0.049,-0.049,0.083,,,
re-spin placement 2 (61 islands),placed,0.251,0.000,-0.491,,,
re-spin layout 2 (61 islands),routed,-0.515,-1.513,0.059,,,
re-spin layout 3 (setup repair after routing),routed,0.056,0.000,0.058,,,
re-spin layout 4 (888ed3f),routed,0.097,0.000,0.058,,,
record run 04cfb44,routed,0.097,0.000,0.058,,0,1203530
release run 54a8965,routed,0.097,0.000,0.058,,0,1203530
record run a8c9bda (release 1.4 fix),routed,0.098,0.000,0.058,,0,1203530
release run 9f0945b (release 1.4 fix),routed,0.098,0.000,0.058,,0,1203530
