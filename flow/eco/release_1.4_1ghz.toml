# ==============================================================================
# release_1.4_1ghz.toml  -  digests of a released routed layout
# ==============================================================================
# Written by scripts/eco_digest.py record; change it only by recording again.

release       = "4fd068f882053c3c6e872eb118dcfd39e993f313"
configuration = "1 GHz grade"
target        = "final"
make_args     = "GRADE=1ghz"
flow          = "1ghz"
chains        = "build/1ghz/results/asap7/ctb/base/scan_chains_cts.txt"
routed_def    = "build/1ghz/results/asap7/ctb/base/6_final.def"
final_gds     = "build/1ghz/results/asap7/ctb/base/6_final.gds"
fill_masters  = ["DECAP*", "FILLER*"]

[def]
cells  = "643e3ce71a6b71327b9eb74e6d2eacb6fb5af50ee4233c1ea4774594470004b8"
places = "76d3be10e49ccf47740e0cdff3e49c0de07b9b3c85c09a086366e1dddc1dc36e"
fill   = "9edfdc742f2a2b4e33dcbce37c2c17cac332c4396ee337e4350dbd1b63f1d9fa"

[count]
cells  = 62425
fill   = 70274

[gds]
"1/0"     = { layer = "", digest = "d3c134e286511e6d70e37bf068362a8916fb04975e5f66a28d9cfde86aa85459" }
"1/251"   = { layer = "", digest = "941573bb8a6e16894745e8786b1574550dd1eaf0c19be9e0b4b5a112eb5c82dc" }
"2/0"     = { layer = "", digest = "f15cbe926818bd7e544e7f34257ba5f4bfa2c94a15aca1990d4d942d75239eb5" }
"3/251"   = { layer = "", digest = "7cafd0609117d7131ff5b16db3d1cf6740b519887269e29c5272083e81807166" }
"7/0"     = { layer = "GATE", digest = "6d7f0ca4c0b45d9850a9aa0dbc224fcf45d0abef87775e3d174dccb234f8dfa1" }
"10/0"    = { layer = "", digest = "55b7f34147caaf0679c9ee97a75b95f720afb0ce5683845bf8f2f88c9a1ec76b" }
"11/0"    = { layer = "", digest = "1d882710664e680a245ef3829394428b8acc1e22762e326d3856d36d595ce83d" }
"12/0"    = { layer = "", digest = "2ed044b077dd093ba46c0f24f5cb7b2b5575d12f5d03403521b4593ecc190187" }
"13/0"    = { layer = "", digest = "e6fa74530c6121037fe03348494aeb02255b2e3a23ef8b0adce77c64628fd104" }
"16/0"    = { layer = "", digest = "0801195e8506fc6d685506296a04ac3ec932fa4be65f619575c3eb3f5376adff" }
"17/0"    = { layer = "", digest = "d175b899f7e2d0e4c24442a6113427e1999968ae0e4e98af2abf44febababc02" }
"18/0"    = { layer = "V0", digest = "1d972ea528fd9a29b811c1a2da2f16fa5073d813a1e0248a94d27dd25fac4ef6" }
"19/0"    = { layer = "M1", digest = "e990c7fc0bcdac232e92b106bf98e66b773a5ce0a3231ad2b95878613ebcd876" }
"19/251"  = { layer = "M1.PIN", digest = "80ba730d6e88764cc006468a0bf3a8cf72f8c67ebf96c3305b7631a5b930a1eb" }
"20/0"    = { layer = "M2", digest = "065aabcace2703a9d8d17e464c455c826035dfb14b01a5db0e41cdb960ada844" }
"20/251"  = { layer = "M2.PIN", digest = "d9d2049212bc4becc9067867b240e08c7c8727d269477271906f54b02a64b9f3" }
"21/0"    = { layer = "V1", digest = "5fb4d96b736b761a3ed971e9215ce6c7298ccf7735defead239bc9e2fb7a2042" }
"25/0"    = { layer = "V2", digest = "90071cd31dc9a39c0826f44a0d37b8f9ad55f9f7bd9525c12909b1b686156015" }
"30/0"    = { layer = "M3", digest = "692aa48dec97d452c217f3658d3f3bcd6b499ab100e0d7f248a9c9b03f1b834b" }
"35/0"    = { layer = "V3", digest = "3c75181148341486ef158c713542b145ad0b820c3796ec09f137fd1c9883be00" }
"40/0"    = { layer = "M4", digest = "f66bb8a4177fbf0b0912142b3feeff2a3064fc217991010d1e41e9b75a0b728d" }
"40/2"    = { layer = "M4.LABEL", digest = "84161f69c11d569e7ee3ee4503cbe4b32565a4a02755cbba5690206d2d30522b" }
"40/251"  = { layer = "M4.PIN", digest = "f58777e9d04f83154b53a82bebd411f53bb4cf41f6d43bdcf90e970fcee179c2" }
"45/0"    = { layer = "V4", digest = "acc4eb01b8da7a380eaee088b0fcfba288a4c3abf0b92858116cceff0d751069" }
"50/0"    = { layer = "M5", digest = "10dafb38ef767a92328b6fd57b8efc145d208b52709ad3e0004268a7de254d28" }
"50/2"    = { layer = "M5.LABEL", digest = "41a638270c68bbb2bd2e2b446103c480c3056ca49f2609dccdd76bd6f95bb856" }
"50/251"  = { layer = "M5.PIN", digest = "c06df0d1c48ad6cefa30491cd5090b570cb025973608bb517fba3f60a9903256" }
"55/0"    = { layer = "V5", digest = "7f83cb2543cc7985b0754eec3461bec927efc68585af0f4cc8753762db61737d" }
"60/0"    = { layer = "M6", digest = "33ec7201eea66d4b7f17e72ec185b17e2aeb9ea9ad20d5925d95d04446a09b1e" }
"65/0"    = { layer = "V6", digest = "9230ca1ef6f8ba1429c0f3b8b05d0aae6943f1f1ba98c7dfe5b3733c857ce2be" }
"70/0"    = { layer = "M7", digest = "c23c3fa90c99c6df31eaf690bc5e618d956551329338aba7a983d08ec5777cd3" }
"75/0"    = { layer = "V7", digest = "d94441befafea8f213226b2f45e16a0d2f215218f45cf020026fbf243016d8d4" }
"80/0"    = { layer = "M8", digest = "dfd542de99a73329ec1498e681638c49693b8a8dc3e7596128a24d1a7584129b" }
"85/0"    = { layer = "V8", digest = "a170b0d0bcb1abc94489b37fcd6d17191d6c67b242c45c3973f7268212e6e8ba" }
"88/0"    = { layer = "", digest = "c65fbb4a0be1cfdb18c4903ebf6063d423086ce729d80db447cdc19bdebef967" }
"90/0"    = { layer = "M9", digest = "38ad42712c2a06dc6a13b1587129822eb9396e9cf178f98fce098ffed0cb0482" }
"90/2"    = { layer = "M9.LABEL", digest = "b3e72ee8ce1a61c60c5bafd665eca5a0d3d83cc2733889c6ff8b13074c2a85f5" }
"90/251"  = { layer = "M9.PIN", digest = "b55055180e89b87edba91d697a20d6e98834d9d58ab0303d8b6501cf0242290f" }
"97/0"    = { layer = "", digest = "9d148bd32c1d3762866d94214989c4859d6eee313f636a7739dfbe8c5b2140c3" }
"98/0"    = { layer = "", digest = "1b991bff71dcb2f34f68d208bd138be0ed47795bf70c278205f19faef0b6a3af" }
"100/0"   = { layer = "BOUNDARY", digest = "18d46c3d8ed7078786f87c74d369676d6f85008150752a7e21065733dad60122" }
"235/0"   = { layer = "DIEAREA", digest = "ea2100dc1e1fce085a5243949d31ca03b8dfb7893fab1cd8e2acfe6916e35079" }
