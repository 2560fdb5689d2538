# ==============================================================================
# base3_second.toml  -  digests of a released routed layout
# ==============================================================================
# Written by scripts/eco_digest.py record; change it only by recording again.

release       = "230b37b5dc05b7723cbb088569dbb09f54055a91"
configuration = "second revision"
target        = "east"
make_args     = ""
flow          = "second"
chains        = "build/flow/results/asap7/ctb/base/scan_chains.txt"
routed_def    = "build/east/results/asap7/ctb/base/6_final.def"
final_gds     = "build/east/results/asap7/ctb/base/6_final.gds"
fill_masters  = ["DECAP*", "FILLER*"]

[def]
cells  = "1c61ee3c84a98a0856decbd7eb0e9f03f86d7699fe0a949318d99a5157f52cad"
places = "83d505a485971b6083fff32cec361ab2efa38671debb0933f7bb45f49de5caa2"
fill   = "bd4ea5045ae8e819c95be13f71928b9f51ee7d2d606b8de977c841dab8409e66"

[count]
cells  = 64279
fill   = 67106

[gds]
"1/0"     = { layer = "", digest = "ad3bf41eae888596ddd54f8c7a5f748dd45f8489cfed212c78ac8c028f25e6f3" }
"1/251"   = { layer = "", digest = "efb0cd8cfebc9a008831bc831298050832fb656c93b8281427232b9ee6247e96" }
"2/0"     = { layer = "", digest = "3b8490986ef57fd348d9abe5080f512d26fc365304491bda5b55cb2ba2f3777d" }
"3/251"   = { layer = "", digest = "fa14c9c4b5a545c5eb56de5c5dc7c116f8ec0a41e40b2b5c2b0ce56310b7af74" }
"7/0"     = { layer = "GATE", digest = "cc560a8c48909046542032029109c495ebaf59f316d0a78fb3774d1ed83fdb2b" }
"10/0"    = { layer = "", digest = "635569f1758e5ad74fee7bd6ca9f1cafb870be247d55697a2d61130209a50489" }
"11/0"    = { layer = "", digest = "cd86752116bffb168e75bb6ac0180357c2930718937fd1b800c03b91371326cd" }
"12/0"    = { layer = "", digest = "55ddc2bfa9c8a5e09f6749977912e8271e3f40bf6f2fba390eb6a435f8e2ceb4" }
"13/0"    = { layer = "", digest = "5269125df3a6ca4b78070d4c0378aa9dd23c184d8f5f84a07562f699b89da800" }
"16/0"    = { layer = "", digest = "5472a548ce1ce7d525aaf52571ce13f810a43e5b0e50e328fee88b47c6c3feb7" }
"17/0"    = { layer = "", digest = "db8678438b0cba1578175b024a1560061be73736b8b4067737c01e2df98027d0" }
"18/0"    = { layer = "V0", digest = "62f0deff6d29055134fe5c106604e665717fdd899e0527b899986d208869017c" }
"19/0"    = { layer = "M1", digest = "be97abd25dbc4ef926e4576a04f0fab44047682890352ea430746ed55dbf1779" }
"19/251"  = { layer = "M1.PIN", digest = "ff45218e75bd893809687960c96416fc97ecc03530c217c64dbf2b04b8a983ee" }
"20/0"    = { layer = "M2", digest = "d7e49adf1d707df72d4667369865738e6f10799771fec0d82884c80878e7617a" }
"20/251"  = { layer = "M2.PIN", digest = "26d93494960069b2a865bb34c6e19f1bc25441eec1ad4a61284c003155094dfa" }
"21/0"    = { layer = "V1", digest = "6dbf5a7f2346aa85b0af217c11ae62ee4ad995c35e5dac5ba7981334f55afc0b" }
"25/0"    = { layer = "V2", digest = "a2416ab29a1f50619fccd41762c0eef3649a8af2870e7f052b4ba715b0bb2fbf" }
"30/0"    = { layer = "M3", digest = "91a23fbf95b8da6923fde607c2972c87c27d5cc2b3444c9f6439e9430610a321" }
"35/0"    = { layer = "V3", digest = "41e265b939afcbf0d352dbc4285c0712a1c09aa58061333a625bc42552ab1ab0" }
"40/0"    = { layer = "M4", digest = "3201907852d9639efae4958444bb08d916a08d6a2fa5eceabc1a6128b899993f" }
"40/2"    = { layer = "M4.LABEL", digest = "1565187bd66a3dc314c7b85c0662274d33644ece277ab864c7153bd3082ed96a" }
"40/251"  = { layer = "M4.PIN", digest = "909a65d2338396d443edf7c95e18e569f7c667e8a2488c7f30c9f27a370a9e82" }
"45/0"    = { layer = "V4", digest = "44927f8c2f3412a8dc91b08e91b3954c37d8164536f27bf22bf83a7d33c0e61f" }
"50/0"    = { layer = "M5", digest = "8b775f6936f97580360406badb9bef27576249f9dbe2cf1c6bd6f6f3c4bf7825" }
"50/2"    = { layer = "M5.LABEL", digest = "41a638270c68bbb2bd2e2b446103c480c3056ca49f2609dccdd76bd6f95bb856" }
"50/251"  = { layer = "M5.PIN", digest = "c06df0d1c48ad6cefa30491cd5090b570cb025973608bb517fba3f60a9903256" }
"55/0"    = { layer = "V5", digest = "2291e70bb667ff394b9fcd2451ec45487dd31db9b9e8eb9f5e5793fb3108da7d" }
"60/0"    = { layer = "M6", digest = "080d7f1aa14521eca52fbc3231bd32cef609c0c5c93a6f7e44f3982784230876" }
"65/0"    = { layer = "V6", digest = "342a926835b05338492a1b7c03990ef949bf3e51c1c405f18661d01be6a51b90" }
"70/0"    = { layer = "M7", digest = "272417e2679139222b9fe0bb6acec9ae1afddf1838e9045b3c2863cfa1382a8c" }
"75/0"    = { layer = "V7", digest = "e26d6018ef22e97debc279fd699dbd9252a5810fb715fdbed28e4b4f093d900d" }
"80/0"    = { layer = "M8", digest = "d9b8c3b228752485adbacd4b9d8a1dc2d32fc553cb7515918bc9a4c6c59ec56d" }
"85/0"    = { layer = "V8", digest = "d07560726cf34d0694e1d950471a432fa96ede5fb88d72edca4bd85e01fbc908" }
"88/0"    = { layer = "", digest = "4459a2d981fa6b675d24c04e1e0b4346ace4acdf55b3118f5659f19550190f9c" }
"90/0"    = { layer = "M9", digest = "9fb9c7e232287a63d1b36053a7e4f81f7a865f8ef00adec205de971b1d908f62" }
"90/2"    = { layer = "M9.LABEL", digest = "b3e72ee8ce1a61c60c5bafd665eca5a0d3d83cc2733889c6ff8b13074c2a85f5" }
"90/251"  = { layer = "M9.PIN", digest = "465f0611f508c74146fb32ee49a870f62e851bcf0dcb8dc392e4bd4a455a42b8" }
"97/0"    = { layer = "", digest = "c8545bb4ece60ed06b0099c6144c35f0574f43a0bd896b635c9a83c644212076" }
"98/0"    = { layer = "", digest = "80e9ed55ed6c4736cd9c53b244880c7645f5de96493f45832b21ae23bf00a708" }
"100/0"   = { layer = "BOUNDARY", digest = "c068daebb2fde3d0f23dcce3a3769c00a4b5af9c66d73c414c2bc104c3d006f9" }
"235/0"   = { layer = "DIEAREA", digest = "21d5357e3760c2f85f662bb65eef91d5a5a992f8048017dc4a3a5cc1f00bf01e" }
