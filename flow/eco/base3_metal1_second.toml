# ==============================================================================
# base3_metal1_second.toml  -  digests of a released routed layout
# ==============================================================================
# Written by scripts/eco_digest.py record; change it only by recording again.

release       = "328bf966998f762018d2fb2aec649d071e197b05"
configuration = "second revision at metal revision 1"
target        = "metal1-layouts"
make_args     = ""
flow          = "second"
chains        = "build/east/results/asap7/ctb/eco_metal1/scan_chains.txt"
routed_def    = "build/east/results/asap7/ctb/eco_metal1/6_final.def"
final_gds     = "build/east/results/asap7/ctb/eco_metal1/6_final.gds"
fill_masters  = ["DECAP*", "FILLER*"]

[def]
cells   = "1c61ee3c84a98a0856decbd7eb0e9f03f86d7699fe0a949318d99a5157f52cad"
places  = "83d505a485971b6083fff32cec361ab2efa38671debb0933f7bb45f49de5caa2"
fill    = "bd4ea5045ae8e819c95be13f71928b9f51ee7d2d606b8de977c841dab8409e66"
routing = "8711d52e026451ba2bb15f73c1373f4292faf6aec3f8ad22b77c4ab7827b0599"

[count]
cells   = 64279
fill    = 67106
nets    = 58451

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
"19/0"    = { layer = "M1", digest = "64b5bb0fabdbd84439144f59ae8de9a360a8ddc0ade1e2a2cb8c193e7224e322" }
"19/251"  = { layer = "M1.PIN", digest = "ff45218e75bd893809687960c96416fc97ecc03530c217c64dbf2b04b8a983ee" }
"20/0"    = { layer = "M2", digest = "2fa76f3733dc9bbc034cd6963eb0eace1b9304fa39b4c9654770013887dba820" }
"20/251"  = { layer = "M2.PIN", digest = "26d93494960069b2a865bb34c6e19f1bc25441eec1ad4a61284c003155094dfa" }
"21/0"    = { layer = "V1", digest = "17d680f8deb1672102547b980aedcabf8e66e163b617fe56ce9c1fde120e07ee" }
"25/0"    = { layer = "V2", digest = "513f5e581691914a303a9adc1a7c3a799cb31ace9ec1065514b1105d9f45a40f" }
"30/0"    = { layer = "M3", digest = "c191c7170f247e941f9465e16cb3412fc363f08671cb68b61447b758f1ab42bd" }
"35/0"    = { layer = "V3", digest = "82d5ee22fc1a8483a57c357365f08355534c7d57476b46cdf0c97aaa17b885a0" }
"40/0"    = { layer = "M4", digest = "3ce2f5029a922734ddc65a383777287e7aaff3ac2f80fa0173d16716728f1d04" }
"40/2"    = { layer = "M4.LABEL", digest = "1565187bd66a3dc314c7b85c0662274d33644ece277ab864c7153bd3082ed96a" }
"40/251"  = { layer = "M4.PIN", digest = "909a65d2338396d443edf7c95e18e569f7c667e8a2488c7f30c9f27a370a9e82" }
"45/0"    = { layer = "V4", digest = "196e9dcf107517a7986ae2226d9779721051600fc3d276a1d6943897f1ccff37" }
"50/0"    = { layer = "M5", digest = "8e27d4efee7e684d17f547ab4ca5d2a1637579b2f3c82853e7ed14836f44f7d3" }
"50/2"    = { layer = "M5.LABEL", digest = "41a638270c68bbb2bd2e2b446103c480c3056ca49f2609dccdd76bd6f95bb856" }
"50/251"  = { layer = "M5.PIN", digest = "c06df0d1c48ad6cefa30491cd5090b570cb025973608bb517fba3f60a9903256" }
"55/0"    = { layer = "V5", digest = "d3d798a8867812e5746329a499c172e712219c1dbde60f4bd0106b56a8f3aef3" }
"60/0"    = { layer = "M6", digest = "a0d5d02ee530f8ad552232b446a44208f9b3b53e2fb763fd8b6ae7c10da8b084" }
"65/0"    = { layer = "V6", digest = "2d188e89703213bb8ddb39078e8344cd82be71cebceaec4470124edaced02116" }
"70/0"    = { layer = "M7", digest = "cf6e80e449c5159a20a4a9b8c18b50a06ea582af1359b8e8a5be5fa54947d8e2" }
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
