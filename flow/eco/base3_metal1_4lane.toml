# ==============================================================================
# base3_metal1_4lane.toml  -  digests of a released routed layout
# ==============================================================================
# Written by scripts/eco_digest.py record; change it only by recording again.

release       = "328bf966998f762018d2fb2aec649d071e197b05"
configuration = "four-lane derivative at metal revision 1"
target        = "metal1-layouts"
make_args     = "GRADE=4lane"
flow          = "4lane"
chains        = "build/4lane/results/asap7/ctb/eco_metal1/scan_chains.txt"
routed_def    = "build/4lane/results/asap7/ctb/eco_metal1/6_final.def"
final_gds     = "build/4lane/results/asap7/ctb/eco_metal1/6_final.gds"
fill_masters  = ["DECAP*", "FILLER*"]

[def]
cells   = "1d4545a5f0dc3cfdf7a1b3633bd27393fa063c9a21f5c2be165f5cf238fe14c0"
places  = "92c244eb39a5d4ea8751cc28b7a0ec91c2d014c0cdbb085df10c89ded9860e37"
fill    = "0110e671547e5560fb4579e7ea1c642a12bb5e217b043356bdac31e15d139598"
routing = "001b5aed9458317173a7759543a92be5b1372312b24899ad96b95e8e37b17dd0"

[count]
cells   = 80917
fill    = 87928
nets    = 73963

[gds]
"1/0"     = { layer = "", digest = "0fda581e9fe305be24421efd10615be55078e6b7f4fb538e405b37b3557a7282" }
"1/251"   = { layer = "", digest = "c9bf09694f1828dfb6752f4d4f9366b1577e0f858ba9ff8d240833c8d0279566" }
"2/0"     = { layer = "", digest = "69a63959c00d923f7dadde1e0bc2b2fca9da3bdf2ee687c94a7106109e607e2f" }
"3/251"   = { layer = "", digest = "3609777dff8011032f60758d73ea399384bb7e41566f118afa8eaa0b387fac10" }
"7/0"     = { layer = "GATE", digest = "e248cfef2249d254848aec28ad23e487007fe090b79843154d627e6a9555ebef" }
"10/0"    = { layer = "", digest = "7a5614fce74afe92aab00925645bc8a6031b5b5238fe663a9abc76bb474e8298" }
"11/0"    = { layer = "", digest = "8f20d305044d9a40a657b16dd18d510061792b529155be070e6af0d6be774612" }
"12/0"    = { layer = "", digest = "c96775776cd89e2a28b98d6f90fe34956b3bae594d5dfed5db98c55af5de0887" }
"13/0"    = { layer = "", digest = "a6e93d16a9a670413425426f5bb19b5a258deca3d5abdb6c089d4a43793418ab" }
"16/0"    = { layer = "", digest = "16d1b0fb3e7343ddaae95b7c4258ed471fc9683dc0cc0824ace050670def1dac" }
"17/0"    = { layer = "", digest = "6d54235865fda611f0e98cc0de4f4867d4b3bc6c38b457d0fc9c91da279f836a" }
"18/0"    = { layer = "V0", digest = "e86a79d0824a0c04a35f737e5128d4bcaf079541a172e3d89b3a419f775f6e3b" }
"19/0"    = { layer = "M1", digest = "0f549e1e93bb7793ea1ccde51979a868b4db4abf3b1ae4d5eea97c2a3c829439" }
"19/251"  = { layer = "M1.PIN", digest = "ecb01a9fb9e0d1546b23743c74cbb46d22ba0abe21c8e1dc7d68d6fcb6ea2be4" }
"20/0"    = { layer = "M2", digest = "6799d8e2f32b1b379411b299e9f7e90f91b0c0ec423198803897cda3e5b7d38e" }
"20/251"  = { layer = "M2.PIN", digest = "e55e89981b01593c581f23f8fa61ba74b197c0aa1142ddfe6ce80625e405fd95" }
"21/0"    = { layer = "V1", digest = "eea1bddfe1f6c97c02044f8e23f0233a85ee793f9658534919de7b1635973257" }
"25/0"    = { layer = "V2", digest = "4607794dcc18e771ac3c359a08e3bb2a7c733c8b6a39ad1d69913cc514480bf7" }
"30/0"    = { layer = "M3", digest = "471f31de02e7da45993b8dcb1591fa67644cd0a7ad4eee2a0040db31f08c53c8" }
"35/0"    = { layer = "V3", digest = "0ea235686bdb786b27ff4b03793ebde522803ea801d9389a1e0d8d68f243785b" }
"40/0"    = { layer = "M4", digest = "27c59800236e423e6ba8d0a11f10a829048e21ee57f831ce07d6aa56566ace79" }
"40/2"    = { layer = "M4.LABEL", digest = "dd875223716619dce16c98ae220518dba255004cc902b2bcd875bf9b61ed63af" }
"40/251"  = { layer = "M4.PIN", digest = "6059f34a7c238979f3aa4c9924cf510f9404be05078277f1ef46984e807dfad2" }
"45/0"    = { layer = "V4", digest = "17bfe70bdb4c6f1ef35372f786e4ebb13bb419b2811b84b3639e5f88f984b96a" }
"50/0"    = { layer = "M5", digest = "9dbf9496d790efb2a04ce94a2e755c4cf7c47dd3758de3c1272382d09d970af3" }
"50/2"    = { layer = "M5.LABEL", digest = "91248925b869e0869b0c4faa18619b2d201a9431f5085dfa30a5855be84ed389" }
"50/251"  = { layer = "M5.PIN", digest = "26f8cbc33039a7a229f8e06fb3bcb65ffd48a86aff9b5c075c910aea3b11a810" }
"55/0"    = { layer = "V5", digest = "3af06bf5115bc7c78589f451d93271824b3846118c15aa23453a6f21f6dd68d0" }
"60/0"    = { layer = "M6", digest = "195b312ac5bf9e133b10876ce3f332911da1a6b8b825df80df257eb763ffad3a" }
"65/0"    = { layer = "V6", digest = "90403f1cb380f964e191db22f30b8f9fdb89b44031fc6f80f5aad9268b0e2d01" }
"70/0"    = { layer = "M7", digest = "0f75d4426914ded859dcc69d8aabc96414dee29162975f7ab1c16815fec5a4c6" }
"75/0"    = { layer = "V7", digest = "8e6b35529b46034f07a5795d411ca8d4decfdec640b6579fa75cfe28c9222a6a" }
"80/0"    = { layer = "M8", digest = "29ce6a0ad278b8c6049a974795721676a104d04d912f5ce231437cae19e9cb1b" }
"85/0"    = { layer = "V8", digest = "95a068e611c33522489b5eaebe2f56037798cb132eabbf8da0e0548e23c9f4bc" }
"88/0"    = { layer = "", digest = "684d022cf8e43869313370deac062f0e3e7ea813769df977db56a097ec77ee18" }
"90/0"    = { layer = "M9", digest = "8badd92bea70e2614f9ed7532e7c0f71dff67fdf26abdeb95df3fd5dcc18ea1b" }
"90/2"    = { layer = "M9.LABEL", digest = "0452735a0ffaa6789515d25a11b25347b9206bd545697f14f1962f6276876c5b" }
"90/251"  = { layer = "M9.PIN", digest = "d9044d9d1a64b30f630197976675bb1e2394c64fbca6f8a2feebd541b2e97099" }
"97/0"    = { layer = "", digest = "7bfadeba1bc6056e82e31e4799a2a7c624236548d92cfadb736b6c31b0bb0a71" }
"98/0"    = { layer = "", digest = "e8605e3cdaaec98c5cd00f9fb651051d5b6562697361f3a46186f13b16224df9" }
"100/0"   = { layer = "BOUNDARY", digest = "9feee542fae6ddba91102dd0f29ec3ef0380dfb8ffd6127178dcd1d201906a50" }
"235/0"   = { layer = "DIEAREA", digest = "5fa86735e8b153768886f0e67470f0d51df524463b5a823bb540b096e23b282a" }
