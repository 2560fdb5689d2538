# ==============================================================================
# base3_metal1_first.toml  -  digests of a released routed layout
# ==============================================================================
# Written by scripts/eco_digest.py record; change it only by recording again.

release       = "328bf966998f762018d2fb2aec649d071e197b05"
configuration = "first revision at metal revision 1"
target        = "metal1-layouts"
make_args     = ""
flow          = "first"
chains        = "build/flow/results/asap7/ctb/eco_metal1/scan_chains.txt"
routed_def    = "build/flow/results/asap7/ctb/eco_metal1/6_final.def"
final_gds     = "build/flow/results/asap7/ctb/eco_metal1/6_final.gds"
fill_masters  = ["DECAP*", "FILLER*"]

[def]
cells   = "0e1e365265da8449087dd0a1198350a9a164576af307dd3cda2e7bcdb5a5564e"
places  = "136c8c63519db802268cd16cad1110654a76cff7346359601bad867578cb59d4"
fill    = "b89e9e03e7e6caf1ec648a9532493378ed934ab0a0ffa5cdb33ce9dade6ff134"
routing = "3b82446fd1cd30472c6ca15209d5e1245ccdca83dde1f7fcb19c1c4a91e49461"

[count]
cells   = 61737
fill    = 70125
nets    = 55736

[gds]
"1/0"     = { layer = "", digest = "8737b33df96eb82e92dd692e1b1f662e396be7d678eea8f745e29f6833944dcc" }
"1/251"   = { layer = "", digest = "b831bb36f88409cddba509e6a735910fa2749257a9f82922df43a3a64222b46f" }
"2/0"     = { layer = "", digest = "2bdac5511a0b8c9c69875edc242c14b01c657d5e4204f21fd837f97530e46a7d" }
"3/251"   = { layer = "", digest = "68381f9e4c98688a35e6c521392caef1f02d5d65cd260fdc5ec387a4f86c2792" }
"7/0"     = { layer = "GATE", digest = "d9cbf905fc0512b2a1fb50dcb23fa81288d011878f935486356c4372b04744a5" }
"10/0"    = { layer = "", digest = "704da5190a622fe39584cf687de383e9b1881b3a9c0b2fc53e5f10835fea6e46" }
"11/0"    = { layer = "", digest = "e30e83982c0fd24e63a4c70f523d41193d48548085d5c6e045bb56ee5abffe91" }
"12/0"    = { layer = "", digest = "9ada68be5f717e79ff10b3761240cd3ca0ff337956409f88e0a9050feb21f6a3" }
"13/0"    = { layer = "", digest = "bb8975fd5b879c51d85f91f4546a450dcc61e9316015d4e73bc2a6505257bebf" }
"16/0"    = { layer = "", digest = "a410ff70575efda70e4b579d77f04e9382d9b4771aa969ac535e794950de4afe" }
"17/0"    = { layer = "", digest = "a18b17fc9ebf8e20d0e8d2c7e3b73138b764005171bdcd23e486c2b11c68de3b" }
"18/0"    = { layer = "V0", digest = "2c58d85dfd57974bec6664304889ba98b451bcb7cc856f4467232749f7dbfdc9" }
"19/0"    = { layer = "M1", digest = "336e0dd27d696475b9330e29660d8e56c8df04ec403fddfd0a2d3053956c8d7c" }
"19/251"  = { layer = "M1.PIN", digest = "fc3350443264db16e02fd8733054f7c779f2d531ec0dfc188564041fb807108a" }
"20/0"    = { layer = "M2", digest = "8dcd120bf295a82c8ba6b1aaaf21caa6b41fc511ac019961ec3b7e9b39f3e200" }
"20/251"  = { layer = "M2.PIN", digest = "616546872051dae5cb21f4971d763c32a7162eee5120466c1d1b51caf759c65d" }
"21/0"    = { layer = "V1", digest = "d15f8c967d9b6215091833511084135b44d319b138fafc43bf4495f1aaf76d33" }
"25/0"    = { layer = "V2", digest = "da590a7c6a054063c37e56a862b7f84edd55da8d33966296231f05be2a1d523a" }
"30/0"    = { layer = "M3", digest = "b1e14805c615769f50c9acee11b03cd899d6865b38293c77658f3a494bf2aec7" }
"35/0"    = { layer = "V3", digest = "e66263c7edd54e2bda13bb8d53b6385237a973770fe94ffa0934d7001192dfe4" }
"40/0"    = { layer = "M4", digest = "cec018c7d4b69968dc657d873a3b5522162caf718b7fe7e647988d0e9b74a6b3" }
"40/2"    = { layer = "M4.LABEL", digest = "84161f69c11d569e7ee3ee4503cbe4b32565a4a02755cbba5690206d2d30522b" }
"40/251"  = { layer = "M4.PIN", digest = "f58777e9d04f83154b53a82bebd411f53bb4cf41f6d43bdcf90e970fcee179c2" }
"45/0"    = { layer = "V4", digest = "5092d1b9fe6dca96151d848cf7107b38d24a2946dd300a814e960c19e007a919" }
"50/0"    = { layer = "M5", digest = "4d5d542cb943e29c6ba2300cc492eabe6db215ee08415bbf9c4e4467096345af" }
"50/2"    = { layer = "M5.LABEL", digest = "41a638270c68bbb2bd2e2b446103c480c3056ca49f2609dccdd76bd6f95bb856" }
"50/251"  = { layer = "M5.PIN", digest = "c06df0d1c48ad6cefa30491cd5090b570cb025973608bb517fba3f60a9903256" }
"55/0"    = { layer = "V5", digest = "f318045d5d5e4ef49e5f4df6c526939f83e7913c6d0fc73104eef46e1016f9f5" }
"60/0"    = { layer = "M6", digest = "173bf470b72b6a7a2128df87fbe52f49c40d4987a50fe717a0ddcffd8c45cf9c" }
"65/0"    = { layer = "V6", digest = "52d75b52fb3368c3052b5e7e8b2b5df44f45fa566ff4f862a3f5fb289e9505c7" }
"70/0"    = { layer = "M7", digest = "593e0680178ff961f9b6d082cfc9b92483a61204bd56f3357f12b760d8af4914" }
"75/0"    = { layer = "V7", digest = "d94441befafea8f213226b2f45e16a0d2f215218f45cf020026fbf243016d8d4" }
"80/0"    = { layer = "M8", digest = "dfd542de99a73329ec1498e681638c49693b8a8dc3e7596128a24d1a7584129b" }
"85/0"    = { layer = "V8", digest = "a170b0d0bcb1abc94489b37fcd6d17191d6c67b242c45c3973f7268212e6e8ba" }
"88/0"    = { layer = "", digest = "4e1e90110fbb0297a77e08bd536678d95ed65c03a8e76df6d793168ff2073c2a" }
"90/0"    = { layer = "M9", digest = "38ad42712c2a06dc6a13b1587129822eb9396e9cf178f98fce098ffed0cb0482" }
"90/2"    = { layer = "M9.LABEL", digest = "b3e72ee8ce1a61c60c5bafd665eca5a0d3d83cc2733889c6ff8b13074c2a85f5" }
"90/251"  = { layer = "M9.PIN", digest = "b55055180e89b87edba91d697a20d6e98834d9d58ab0303d8b6501cf0242290f" }
"97/0"    = { layer = "", digest = "01524fbbd5ffd73eb348ac849431f80ee8f3f6e526e010d641485acd2860052e" }
"98/0"    = { layer = "", digest = "1e5522e7c4558b2581a2f62486db6368241fc84f523967106445e161d5b8c3b5" }
"100/0"   = { layer = "BOUNDARY", digest = "845126a1f4a2693e98dc29490a7dc803aa970d87dcd0f8d17dc2feb5b2fe5bfe" }
"235/0"   = { layer = "DIEAREA", digest = "ea2100dc1e1fce085a5243949d31ca03b8dfb7893fab1cd8e2acfe6916e35079" }
