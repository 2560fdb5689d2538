# ==============================================================================
# base2_1ghz.toml  -  digests of a released routed layout
# ==============================================================================
# Written by scripts/eco_digest.py record; change it only by recording again.

release       = "f44e8c14aeaea2a4a9a6bc0fc4c6a59ca75f3405"
configuration = "1 GHz grade"
target        = "final"
make_args     = "GRADE=1ghz"
flow          = "1ghz"
chains        = "build/1ghz/results/asap7/ctb/base/scan_chains_cts.txt"
routed_def    = "build/1ghz/results/asap7/ctb/base/6_final.def"
final_gds     = "build/1ghz/results/asap7/ctb/base/6_final.gds"
fill_masters  = ["DECAP*", "FILLER*"]

[def]
cells  = "733944c888a5c90ebf2211e8376cdbe2191490eeeb1b4a8226b4616efc23dd15"
places = "ce3527a06692c801e7fa7bf84d3c1fd930d513c91b99a14ccb01bae00c149a3e"
fill   = "a71d4779f883583ebae8113337ce90f0061475934911ab7ec32e73704e8fe35e"

[count]
cells  = 62454
fill   = 69945

[gds]
"1/0"     = { layer = "", digest = "2b33e8ea03405bda6f986c4a238d000810a0e531b48e82efd219466ed8e883fc" }
"1/251"   = { layer = "", digest = "327dbd1bc0bbdc663d470133ed40646d06a3e6b267f0d2d057caa1726dd34782" }
"2/0"     = { layer = "", digest = "efd9a012e380dc1c787ba4a904ecbbfdca21e9de551560c6c43ad41c5dffabe8" }
"3/251"   = { layer = "", digest = "73ec9cd700fc179756b2e3020399832182fc9914cebcd8d2dfd4f5721bf75c5f" }
"7/0"     = { layer = "GATE", digest = "108b2ea616df052e0e97a7fe3b527d85bdb84b297142e5e8cd9923a9848a4a07" }
"10/0"    = { layer = "", digest = "b52dab718c9c2f4d857e89d35045aad8c55ae8efdc813b00492c879be5c28ad2" }
"11/0"    = { layer = "", digest = "6bcc5eba298c5d0d549745cc7fde0edb61332d945533411286c16ef07868aca0" }
"12/0"    = { layer = "", digest = "dc996f76ee32efd27997ef1c3d883102ce0e22396d3e030cc9abd9958d7cc9a1" }
"13/0"    = { layer = "", digest = "1ab2588e0597ae56f95c37f80a748d6b58383d6b9a7c1a32f431b09805e2cd27" }
"16/0"    = { layer = "", digest = "9e6471877220326ffc033e114f1a3aa18ec95d0169891c53abd09df7a46a9ded" }
"17/0"    = { layer = "", digest = "b897252d42230f2d0dba5564e8b95b705b94a72780cd55d2e456148807ec03d3" }
"18/0"    = { layer = "V0", digest = "e0e3fe23910ccf36ba64d65d2e8d3204ebf1f25a27121a2236f0840d12c5952f" }
"19/0"    = { layer = "M1", digest = "e9ae93a437ab04c9f78cecd49e68c45a07f4896114f4437da4edf3379d9a9c2c" }
"19/251"  = { layer = "M1.PIN", digest = "a3393b3c5828ec6ce5cdef14c117fde5a84062e5448cba5c7d21587fbb0af4e3" }
"20/0"    = { layer = "M2", digest = "dcc9955295e4f9cbb2b80e7d7837749e68e58c0700f531e442594070e4ed9b69" }
"20/251"  = { layer = "M2.PIN", digest = "73ca548a8fa2c8dbee9f4fda2f96d6a80e4639d96133a8770644bad2188eb1de" }
"21/0"    = { layer = "V1", digest = "ae3c15cdc405e68f8337f520ee4a6ff563af9471206d0feb0be125a0ece63695" }
"25/0"    = { layer = "V2", digest = "e2a6faef2d9c4e7263b49c6309654a71ef5a931e1762be873ac3bed04cec7b75" }
"30/0"    = { layer = "M3", digest = "c349f7a6226919d1fe61ed0a99e8b6cc77cc1226b03131a95bc35bcd192dc600" }
"35/0"    = { layer = "V3", digest = "bba6e76c244490ee3d876c37c2691d90e293d7206591dfc23bf1e88665c5d822" }
"40/0"    = { layer = "M4", digest = "3de2ec97479795e97e9802244e11f8330adbac8277eacecbc5704bd6281ead09" }
"40/2"    = { layer = "M4.LABEL", digest = "84161f69c11d569e7ee3ee4503cbe4b32565a4a02755cbba5690206d2d30522b" }
"40/251"  = { layer = "M4.PIN", digest = "f58777e9d04f83154b53a82bebd411f53bb4cf41f6d43bdcf90e970fcee179c2" }
"45/0"    = { layer = "V4", digest = "e49aa9976c347fb0907f4125c4cd48928d8b2b1f581d73fe8b798c111ae32a19" }
"50/0"    = { layer = "M5", digest = "c0e5be31a92a5a7c1dd1c59fc1403ad0cd7ec241e8237f1e0bdb3fee3b9055d4" }
"50/2"    = { layer = "M5.LABEL", digest = "41a638270c68bbb2bd2e2b446103c480c3056ca49f2609dccdd76bd6f95bb856" }
"50/251"  = { layer = "M5.PIN", digest = "c06df0d1c48ad6cefa30491cd5090b570cb025973608bb517fba3f60a9903256" }
"55/0"    = { layer = "V5", digest = "605904994200c9570a86e3c5cd26f36c086b54c2f288dbbe737799a25505eba3" }
"60/0"    = { layer = "M6", digest = "6c0282d76371bed9eaec3338979c3e92e9dd5f71c63da067a68d7c3d08a08d6b" }
"65/0"    = { layer = "V6", digest = "587c694180ea0bd993e9e7cc93b7475f19d1ab842ae3fb1af89ec98573b731e0" }
"70/0"    = { layer = "M7", digest = "93dec1286ce14262fec9bcff647012043a4b8c0c408aed1d9cf97fa9b6f08364" }
"75/0"    = { layer = "V7", digest = "d94441befafea8f213226b2f45e16a0d2f215218f45cf020026fbf243016d8d4" }
"80/0"    = { layer = "M8", digest = "dfd542de99a73329ec1498e681638c49693b8a8dc3e7596128a24d1a7584129b" }
"85/0"    = { layer = "V8", digest = "a170b0d0bcb1abc94489b37fcd6d17191d6c67b242c45c3973f7268212e6e8ba" }
"88/0"    = { layer = "", digest = "b0e4c8234e52bb4bd70ff7f4badd575da92c1f48d28a41f30fbe16c2d5ea8929" }
"90/0"    = { layer = "M9", digest = "38ad42712c2a06dc6a13b1587129822eb9396e9cf178f98fce098ffed0cb0482" }
"90/2"    = { layer = "M9.LABEL", digest = "b3e72ee8ce1a61c60c5bafd665eca5a0d3d83cc2733889c6ff8b13074c2a85f5" }
"90/251"  = { layer = "M9.PIN", digest = "b55055180e89b87edba91d697a20d6e98834d9d58ab0303d8b6501cf0242290f" }
"97/0"    = { layer = "", digest = "f39b27414e72c579802e6083baac71ff6a464a0be96824adbf21f51799ba34d5" }
"98/0"    = { layer = "", digest = "6f309a6674605421e57dcec3cfb0b5b36d1c8ddad0ef50151e7b5b8c70ea20f4" }
"100/0"   = { layer = "BOUNDARY", digest = "7d2f78d7bc30fd87f420f4228d45087f6afa90a0508cdce0fbc53f6ac265948e" }
"235/0"   = { layer = "DIEAREA", digest = "ea2100dc1e1fce085a5243949d31ca03b8dfb7893fab1cd8e2acfe6916e35079" }
