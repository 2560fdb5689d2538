# ==============================================================================
# base2_metal1_4lane.toml  -  digests of a released routed layout
# ==============================================================================
# Written by scripts/eco_digest.py record; change it only by recording again.

release       = "0c350b5de8a7d7aacddc3f43bba82202ac340f7a"
configuration = "four-lane derivative at metal revision 1"
target        = "metal1-layouts"
make_args     = "GRADE=4lane"
flow          = "4lane"
chains        = "build/4lane/results/asap7/ctb/eco_metal1/scan_chains.txt"
routed_def    = "build/4lane/results/asap7/ctb/eco_metal1/6_final.def"
final_gds     = "build/4lane/results/asap7/ctb/eco_metal1/6_final.gds"
fill_masters  = ["DECAP*", "FILLER*"]

[def]
cells   = "a40c6b506278fbcf4e60b33770e4deb5c04f75754849a42802e22af6b05c16a9"
places  = "6b3f34621c5e864a07e8c7013c3a733ef65f156fe461610832c3032511c7edc4"
fill    = "1e71a42c35fdbd052b80493420dc2ba08768a0d02a5eca579d53af67d69c81d5"
routing = "422002001f9919dbcb09a8b6d32f59af906a54b5c67e361ad06a430afc73c373"

[count]
cells   = 79786
fill    = 88206
nets    = 72832

[gds]
"1/0"     = { layer = "", digest = "fdd17c707c2c2eb461485fce558551a0515eaef04b463a97c1d5c53527cc8eba" }
"1/251"   = { layer = "", digest = "f4fa2902de4b44740c7748a680849cdae2788dc268a4e89e8ad29445667ace38" }
"2/0"     = { layer = "", digest = "8cd6e6bcc4763c1659f51c0f6157a7c1c1332051486eb3e0fe94c94b0b00b881" }
"3/251"   = { layer = "", digest = "286b93b4fee11b55684524106d559d539ab26fa574196a64e9d2fdf780e446fd" }
"7/0"     = { layer = "GATE", digest = "5d38f3a4426bcd8ff0865a3fd1bb8430a0e7bc711eb8e013126e5f74eb58c815" }
"10/0"    = { layer = "", digest = "9f599c9eae9a855af532ef8efbfa87b7b1926acb42c619b1e3639e32bd0e5a8d" }
"11/0"    = { layer = "", digest = "6d1712de11b8d3b8f4c0d1a0999fef32bedae1611fcc22ec4a7ceee407f20a65" }
"12/0"    = { layer = "", digest = "98a1dab79178f14241465c9a769577bec62e04338741a2f666f4fc97e13b6d5b" }
"13/0"    = { layer = "", digest = "f650bb3bc23b52e8e8c9a9e589f41154a9146652fc29479ce1564cd3515d6171" }
"16/0"    = { layer = "", digest = "08e459a8c66de8ad26a79ea04213ed515055f118bf5cb80d82feb85cb8695f2f" }
"17/0"    = { layer = "", digest = "f5d1a7bceafb1a7ac93eefc5d097ca328ea40051c1452ad4768c310c6be6f6dc" }
"18/0"    = { layer = "V0", digest = "cfdb17cf15c8096aa592f629de16bf310b62fd865e0e65660710339801f171ce" }
"19/0"    = { layer = "M1", digest = "a45062b9fe956548921d1cdbec79f61bc0950575eb06d37d7105068c1c01fce8" }
"19/251"  = { layer = "M1.PIN", digest = "fda23cafb69c7d94b9aa4eb998cd74a487664070957a964ef6d6f83f7a772b1e" }
"20/0"    = { layer = "M2", digest = "e9b2e7cfe962e589dad2142f24a0dc9747f1b27e1f02968687523619d8b6a106" }
"20/251"  = { layer = "M2.PIN", digest = "09b8e0fed2c433a67aa0bbdc6729098d53396076c3d4467a9be970e2040ec212" }
"21/0"    = { layer = "V1", digest = "5ba6ba65c6536771afeeab1e7c96f84e22bd710a0ad57515b3139122534f2988" }
"25/0"    = { layer = "V2", digest = "a7ab96a850598ee2c5552ecd50c3b20ae0b8461c3c648367948178880aa235f1" }
"30/0"    = { layer = "M3", digest = "a204acd9adaa580a6a2dd8cb3d42354713bb376fc4cb6b8d02da49f41b2d219a" }
"35/0"    = { layer = "V3", digest = "db9243c67854b49acf3f8eaae5e89f9bd9938393b12fd4c3fae2115705edaf70" }
"40/0"    = { layer = "M4", digest = "b20802dbf264e22423de3acd0e24b8982773b520c5adf731b30bc03004441cac" }
"40/2"    = { layer = "M4.LABEL", digest = "dd875223716619dce16c98ae220518dba255004cc902b2bcd875bf9b61ed63af" }
"40/251"  = { layer = "M4.PIN", digest = "6059f34a7c238979f3aa4c9924cf510f9404be05078277f1ef46984e807dfad2" }
"45/0"    = { layer = "V4", digest = "ce2b11001b2ff329204fd256760b6dbf9f688a02e82f1959853f9a6ac2964230" }
"50/0"    = { layer = "M5", digest = "39c2524d3fd8a3ca9e00d9ed1ea552d7b03ac0411ccd35824e3d459062cefe57" }
"50/2"    = { layer = "M5.LABEL", digest = "91248925b869e0869b0c4faa18619b2d201a9431f5085dfa30a5855be84ed389" }
"50/251"  = { layer = "M5.PIN", digest = "26f8cbc33039a7a229f8e06fb3bcb65ffd48a86aff9b5c075c910aea3b11a810" }
"55/0"    = { layer = "V5", digest = "8243d1fe230d8696727602c93d4f7bd6ff209247cb6da0c3532c8f2bd430448d" }
"60/0"    = { layer = "M6", digest = "be1df7eaf65b81c0260781214c027f82ec75ecc4a1a643911df9d288273a416e" }
"65/0"    = { layer = "V6", digest = "00b88b3f860de68e70fa142dc123791220aa6205b3ee60a004d2541e5e65112a" }
"70/0"    = { layer = "M7", digest = "ca816d08b14245d081b12caaad7954e0daf4d32563e31877e32e2c1d8167bd2b" }
"75/0"    = { layer = "V7", digest = "8e6b35529b46034f07a5795d411ca8d4decfdec640b6579fa75cfe28c9222a6a" }
"80/0"    = { layer = "M8", digest = "29ce6a0ad278b8c6049a974795721676a104d04d912f5ce231437cae19e9cb1b" }
"85/0"    = { layer = "V8", digest = "95a068e611c33522489b5eaebe2f56037798cb132eabbf8da0e0548e23c9f4bc" }
"88/0"    = { layer = "", digest = "184ca2a35dbefb7668aa58938d10ddcec57a178e190bc52aff0cc0a420e12927" }
"90/0"    = { layer = "M9", digest = "8badd92bea70e2614f9ed7532e7c0f71dff67fdf26abdeb95df3fd5dcc18ea1b" }
"90/2"    = { layer = "M9.LABEL", digest = "0452735a0ffaa6789515d25a11b25347b9206bd545697f14f1962f6276876c5b" }
"90/251"  = { layer = "M9.PIN", digest = "d9044d9d1a64b30f630197976675bb1e2394c64fbca6f8a2feebd541b2e97099" }
"97/0"    = { layer = "", digest = "1233c2262e777f4cc67d056a929342cf25f42eada9866b9f7fb768cc53d0dea8" }
"98/0"    = { layer = "", digest = "301886449d8b68f2324058f020c07237fb9097ffc8ba78e3922bb372fcf18f97" }
"100/0"   = { layer = "BOUNDARY", digest = "aecde80504ef6402c67a94b3d14ce32b0c1323ec808af6d429bbe26c2b79a50c" }
"235/0"   = { layer = "DIEAREA", digest = "5fa86735e8b153768886f0e67470f0d51df524463b5a823bb540b096e23b282a" }
