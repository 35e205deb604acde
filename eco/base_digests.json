{
 "run": "release run of 1.5 on a clean clone of b62abdc with an empty build folder (run record Release 1.5 run)",
 "commit": "b62abdc7ab4feb2710debdf872fedb8eff8d7b5a",
 "klayout": "0.30.12",
 "gds": {
  "cluster": {
   "top": "lid_cluster",
   "dbu": 0.001,
   "layers": {
    "1/0": {
     "name": "Activ.drawing",
     "stack": "base",
     "shapes": 6013680,
     "digest": "cdce9bce1c39ad6870c4b982e736746139404fb75469dbce3512dac2bfc91d69"
    },
    "1/22": {
     "name": "Activ.filler",
     "stack": "base",
     "shapes": 16783,
     "digest": "e04c6a25b4fb52c08fd501cfeefdfce69a45e5bb92e32f045429e7822628dc79"
    },
    "5/0": {
     "name": "GatPoly.drawing",
     "stack": "base",
     "shapes": 4782953,
     "digest": "52710a01637f1c91c0a878afbb4f0b024356baaf54e73ef7a056864849388f4b"
    },
    "6/0": {
     "name": "Cont.drawing",
     "stack": "base",
     "shapes": 14354182,
     "digest": "452f0d73cd36311cf634737d045c6cb9caa39d3e56ddec6969d4ac4a2fdc0022"
    },
    "8/0": {
     "name": "Metal1.drawing",
     "stack": "back end",
     "shapes": 8986218,
     "digest": "b2da3382928624176074fec1748ee4af466592a2caaa875122fec53e36d1be69"
    },
    "8/2": {
     "name": "Metal1.pin",
     "stack": "back end",
     "shapes": 927770,
     "digest": "25ed49940e65e4549bf732c0615a6d29db67341375d1e4abcbc01c5f54578925"
    },
    "8/22": {
     "name": "Metal1.filler",
     "stack": "back end",
     "shapes": 22375,
     "digest": "1efd1d125167c6a85741087ea8065d75bdfbe606de719b5e17250b34560a165f"
    },
    "8/25": {
     "name": "Metal1.text",
     "stack": "back end",
     "shapes": 682938,
     "digest": "89e8327f5a899a9b07b46cadb79abca9c90d4943c7fa0406c53131aa19d90a3a"
    },
    "8/29": {
     "name": "Metal1.res",
     "stack": "back end",
     "shapes": 160,
     "digest": "ad1c7ee305183a6652d34fea487630365570e2bb2c5577a6a5556959e1cd8dd8"
    },
    "10/0": {
     "name": "Metal2.drawing",
     "stack": "back end",
     "shapes": 4354485,
     "digest": "2ab48ed71130ce4b7a3786202003c55ba8414f79e9fd427c2f9b8cdd62259030"
    },
    "10/2": {
     "name": "Metal2.pin",
     "stack": "back end",
     "shapes": 3615730,
     "digest": "690d77102c609f0840301491699b2c34b5e46cb971aa801726fc9e9177731463"
    },
    "10/22": {
     "name": "Metal2.filler",
     "stack": "back end",
     "shapes": 124560,
     "digest": "d72c75959e39fd85861c0bc6f3d93c6f14f9186c3f4fa7b4abd0b13bba011d27"
    },
    "10/25": {
     "name": "Metal2.text",
     "stack": "back end",
     "shapes": 2299266,
     "digest": "b17dd13b16ce11d945c8abbd09720971ec2cc8b1d8c9e3ed5330bb1befbc98be"
    },
    "10/29": {
     "name": "Metal2.res",
     "stack": "back end",
     "shapes": 655552,
     "digest": "e59299c781aeb0389aacd4047581c24924b29b7d4c8cdc2160540442a1286063"
    },
    "14/0": {
     "name": "pSD.drawing",
     "stack": "base",
     "shapes": 1258804,
     "digest": "b219598fa2fb93f55486715680b450b3e0ae8528750c6dc5b8c9a642140290bb"
    },
    "16/0": {
     "name": "DigiBnd.drawing",
     "stack": "base",
     "shapes": 372040,
     "digest": "609e99f20a4fa3b557e27c5cd162247249914319d73b39cb621a8e1deac4ed4a"
    },
    "19/0": {
     "name": "Via1.drawing",
     "stack": "back end",
     "shapes": 3502108,
     "digest": "a29361000d81c8c25c47bb66110ff1e79bc2b4fb99785c14e86549f717f0ef30"
    },
    "25/0": {
     "name": "SRAM.drawing",
     "stack": "base",
     "shapes": 337536,
     "digest": "c0438a58576c1c451abee01c11c6af98ee1d17911e3f3015dfe8ecece41b75f3"
    },
    "29/0": {
     "name": "Via2.drawing",
     "stack": "back end",
     "shapes": 1731879,
     "digest": "6b2964144c88f125d0c67b56a80548c8e8c87351d28caba3deefbd007629d390"
    },
    "30/0": {
     "name": "Metal3.drawing",
     "stack": "back end",
     "shapes": 1729327,
     "digest": "48b3b257d0aa4aeca0659f6a00a4507a73b43716265c901849a5d485b4b6b13a"
    },
    "30/2": {
     "name": "Metal3.pin",
     "stack": "back end",
     "shapes": 1764472,
     "digest": "2086ffe35ff9e9c89a88de1c349caac62321bc37a1c64a1475c29d40314b33ee"
    },
    "30/22": {
     "name": "Metal3.filler",
     "stack": "back end",
     "shapes": 126787,
     "digest": "1bb86b5400760c2466275f6d8368bc4c84ed3688a3b4a5a45802806fbf18efc4"
    },
    "30/25": {
     "name": "Metal3.text",
     "stack": "back end",
     "shapes": 1059960,
     "digest": "1c9d441376b5c9a4830fd57aaea62f62c0eeb2637ac102e7e02cc514df5535a2"
    },
    "30/29": {
     "name": "Metal3.res",
     "stack": "back end",
     "shapes": 331520,
     "digest": "20a7e24afdff9780d533cbf75c50d98ae032440fa7608988dd9efffdb1fb1b59"
    },
    "31/0": {
     "name": "NWell.drawing",
     "stack": "base",
     "shapes": 925279,
     "digest": "b93b96ec0bf057ebc90091a73fa9db8b541741412866062c855bcdb2876f2334"
    },
    "49/0": {
     "name": "Via3.drawing",
     "stack": "back end",
     "shapes": 907227,
     "digest": "e0a3c5d063b8af132b0bc1d42a083575ad795183b96a66d1df8f174c64cec71d"
    },
    "50/0": {
     "name": "Metal4.drawing",
     "stack": "back end",
     "shapes": 243610,
     "digest": "76e8c1990d07f5a4d973dd751aec634e637302242907ae1b371c639492812615"
    },
    "50/2": {
     "name": "Metal4.pin",
     "stack": "back end",
     "shapes": 2080,
     "digest": "fb2988f56f29a3cb642f6e5b304fcaf4268bc5a827d70d1589d933b7bfef89ab"
    },
    "50/22": {
     "name": "Metal4.filler",
     "stack": "back end",
     "shapes": 114817,
     "digest": "b9b9d20c1d065ba1c3274fced780710cd821ac7365b062a8a77dcc9dedb2df58"
    },
    "50/25": {
     "name": "Metal4.text",
     "stack": "back end",
     "shapes": 2080,
     "digest": "6b6cab2c1c073043571086e16d16b49c5f09ccbb5ca83a08dd64af2ba86b27a8"
    },
    "63/0": {
     "name": "TEXT.drawing",
     "stack": "base",
     "shapes": 3777472,
     "digest": "51089a06d83aa8bf8366e8024ec96ba22e4029a706ef690a8968c256fa310c61"
    },
    "66/0": {
     "name": "Via4.drawing",
     "stack": "back end",
     "shapes": 663302,
     "digest": "5efb54f292476277584d97558dc8cfc7070ce74c8d83909e71fa463d1453e81b"
    },
    "67/0": {
     "name": "Metal5.drawing",
     "stack": "back end",
     "shapes": 84015,
     "digest": "7372010d481242333672c2d9dac54b25b526bd8d3ab7dcf67cf42c31913fd657"
    },
    "67/2": {
     "name": "Metal5.pin",
     "stack": "back end",
     "shapes": 112,
     "digest": "d06b8e9f859022b305fcfe2bfcff0e9904a8bca7aa72e32fc7eefca77ae57f17"
    },
    "67/22": {
     "name": "Metal5.filler",
     "stack": "back end",
     "shapes": 134832,
     "digest": "8a3e460914dff0dc72c3d663738b3f509ab7187bdb1367ecf5f980eb59282691"
    },
    "67/25": {
     "name": "Metal5.text",
     "stack": "back end",
     "shapes": 112,
     "digest": "7e0ab6358a427e7c186c9d5ab128628e449642401467568d6bf12f8866a9d6ec"
    },
    "99/31": {
     "name": "Recog.diode",
     "stack": "base",
     "shapes": 768,
     "digest": "2d6af9bb4dfc9067d7e48f2727ff7aa5424e53086eede00ba5c582c996744b99"
    },
    "125/0": {
     "name": "TopVia1.drawing",
     "stack": "back end",
     "shapes": 64036,
     "digest": "6e2357d9b489ced09d41d74ca9c887d10ba4fdbd91b04b4c19bee692d8ee33bf"
    },
    "126/0": {
     "name": "TopMetal1.drawing",
     "stack": "back end",
     "shapes": 18435,
     "digest": "986ac73b300e8453dd9329aceb418bb7b1ff5ab125208aa653cbcb9d2d56a553"
    },
    "126/2": {
     "name": "TopMetal1.pin",
     "stack": "back end",
     "shapes": 100,
     "digest": "ada3dd40c03be613d0c0782c08aa624cbdb1b47fd3789c4e6e385ae127b06fd5"
    },
    "126/22": {
     "name": "TopMetal1.filler",
     "stack": "back end",
     "shapes": 17151,
     "digest": "646208d168bd5f9d1b74a05adefb46ef2404f72b221758da51ec10f85f806380"
    },
    "126/25": {
     "name": "TopMetal1.text",
     "stack": "back end",
     "shapes": 8,
     "digest": "b0f348ae1e3aac1bbd6a52899370a62d689e947436cf8fd37e2768411d620f22"
    },
    "133/0": {
     "name": "TopVia2.drawing",
     "stack": "back end",
     "shapes": 15598,
     "digest": "c903bca8dbd4d4d1b2b9c04f17ed338e1175571c1cdd88ccaca120c03f86dc3d"
    },
    "134/0": {
     "name": "TopMetal2.drawing",
     "stack": "back end",
     "shapes": 1517,
     "digest": "477f94a6fc501940b279b9476ecbcf94e739ce5912af2bf5433c2871629e5eba"
    },
    "134/2": {
     "name": "TopMetal2.pin",
     "stack": "back end",
     "shapes": 109,
     "digest": "02f55f657e8bb1284c182f67518c494b73d044c23302e90259992d36a62f71aa"
    },
    "134/22": {
     "name": "TopMetal2.filler",
     "stack": "back end",
     "shapes": 16160,
     "digest": "35820458bf265d81ad8bd31dd9fa5bac49b5797b58ab2ed1752e36f7cdf7f459"
    },
    "134/25": {
     "name": "TopMetal2.text",
     "stack": "back end",
     "shapes": 11,
     "digest": "5f866ba1ed6fe1742a8baf40a0e842ee607f37b07de2a1efab113dfce697650f"
    },
    "189/4": {
     "name": "prBoundary.boundary",
     "stack": "base",
     "shapes": 250802,
     "digest": "aa866207bcb834bb3a7cd9bd890c48c46557f1e17681b26ed45d102f78d77177"
    }
   }
  },
  "slice": {
   "top": "lid_slice",
   "dbu": 0.001,
   "layers": {
    "1/0": {
     "name": "Activ.drawing",
     "stack": "base",
     "shapes": 1219250,
     "digest": "573c8f8b4962dca5cbcd23c1b90e853e491efde5aa61f9dbd42a40294e0cc3da"
    },
    "1/22": {
     "name": "Activ.filler",
     "stack": "base",
     "shapes": 1384,
     "digest": "4d35758c9b17d4dab170d5da78d0520739da265414ddcbf59c249bff16ec29dd"
    },
    "5/0": {
     "name": "GatPoly.drawing",
     "stack": "base",
     "shapes": 971443,
     "digest": "6132c4bd7bf0c56fbf1b83ee57022be6879ee1cf9d36db116a291296a08e17a4"
    },
    "6/0": {
     "name": "Cont.drawing",
     "stack": "base",
     "shapes": 2857420,
     "digest": "a319a85bff9e4c045ade78dd21fbea231e399dc53803cfcea092d4537f59af8f"
    },
    "8/0": {
     "name": "Metal1.drawing",
     "stack": "back end",
     "shapes": 1911994,
     "digest": "7cdba3c5466a59bbbae0e15204cf069730b5d74c721c346ee81059b02599fdf2"
    },
    "8/2": {
     "name": "Metal1.pin",
     "stack": "back end",
     "shapes": 179568,
     "digest": "2317f1569310648375e4b7edfe37169ecedaefa927b4b8027299d3c4f5813100"
    },
    "8/22": {
     "name": "Metal1.filler",
     "stack": "back end",
     "shapes": 2399,
     "digest": "fe1b7a040f5fae02ada80809600d3c6bb5b8469df7547a4caf91ddee408b3083"
    },
    "8/25": {
     "name": "Metal1.text",
     "stack": "back end",
     "shapes": 134896,
     "digest": "a2b56a795779a9459acfaa1b6468a877012a9019da961ce9976088ca3ee9e8b3"
    },
    "8/29": {
     "name": "Metal1.res",
     "stack": "back end",
     "shapes": 24,
     "digest": "e0f5d4ae938b06e8cd02ac09020629c490a117f8acea7e99dd2c8ae2cae414e8"
    },
    "10/0": {
     "name": "Metal2.drawing",
     "stack": "back end",
     "shapes": 886037,
     "digest": "f343015f41fee8aa7d4d78958459491877722e38eaadac88cf821903bf944590"
    },
    "10/2": {
     "name": "Metal2.pin",
     "stack": "back end",
     "shapes": 742312,
     "digest": "8efa562dcc27a31d9a031cd080b439c8376709b5ccc4455bb5b74d41790b1c6e"
    },
    "10/22": {
     "name": "Metal2.filler",
     "stack": "back end",
     "shapes": 20983,
     "digest": "8311f9f7cd0e7f0830d740995d5942bff9c2a97e4e060e7bb52f6a230c4d53b6"
    },
    "10/25": {
     "name": "Metal2.text",
     "stack": "back end",
     "shapes": 478056,
     "digest": "ee1e1e66fc66a918f0fc5315c2339131bfb1eda1cfa89ce5add7bbe960184fc8"
    },
    "10/29": {
     "name": "Metal2.res",
     "stack": "back end",
     "shapes": 131104,
     "digest": "cb3272e58d787e4d2877c45b6bb0e6e82485ce46d38fc453128280654c7fca66"
    },
    "14/0": {
     "name": "pSD.drawing",
     "stack": "base",
     "shapes": 259438,
     "digest": "c30221b81d369a57c73f12ae94f73c281070307170fe2f0a067b4ce84e34d3f6"
    },
    "16/0": {
     "name": "DigiBnd.drawing",
     "stack": "base",
     "shapes": 80830,
     "digest": "748701ae1a92d7ae9b2eccc99f39aa5fe12c65ab2a6df338f6de1b267a438685"
    },
    "19/0": {
     "name": "Via1.drawing",
     "stack": "back end",
     "shapes": 719790,
     "digest": "ec8ff676087f38bb8b90793ec495245806cc50f7aa96f2e317c4b2d717c0e082"
    },
    "25/0": {
     "name": "SRAM.drawing",
     "stack": "base",
     "shapes": 74880,
     "digest": "6fa325e477f26f87ec03d48453d4972a56baf43806c110282685930644359db0"
    },
    "29/0": {
     "name": "Via2.drawing",
     "stack": "back end",
     "shapes": 347534,
     "digest": "2247c75c85a2c6319c263e03cab52a28b409d5fcec486475d587c8a924e4ea28"
    },
    "30/0": {
     "name": "Metal3.drawing",
     "stack": "back end",
     "shapes": 359702,
     "digest": "a924dba366c2704396a7f63c4417111e30b16f846a729adfbff93b1dcb15cd3a"
    },
    "30/2": {
     "name": "Metal3.pin",
     "stack": "back end",
     "shapes": 347560,
     "digest": "7cc7426a501a6dc22472166abe7da344a048f47282629d75c6f6885260b2db84"
    },
    "30/22": {
     "name": "Metal3.filler",
     "stack": "back end",
     "shapes": 21495,
     "digest": "65efae070c7c6084e071686e8789d250a6176d35ac7a036f631e030582abc44a"
    },
    "30/25": {
     "name": "Metal3.text",
     "stack": "back end",
     "shapes": 204584,
     "digest": "12eccd52c59f449e9f6424609f753c595d895a0bce44779c8f7b25cad509ca3e"
    },
    "30/29": {
     "name": "Metal3.res",
     "stack": "back end",
     "shapes": 66304,
     "digest": "b543c8aa2ab3efe4b0348fd55b0eef6932bf65f94634b9d70bf8158c5a9501b7"
    },
    "31/0": {
     "name": "NWell.drawing",
     "stack": "base",
     "shapes": 195734,
     "digest": "e80a4bce767e886a27d46dfcb553f2f37b9829ffdfa67bf4f325b47153c033e5"
    },
    "49/0": {
     "name": "Via3.drawing",
     "stack": "back end",
     "shapes": 176208,
     "digest": "fba37cab57094e7b361798b318b5978db48f5ee41d69e7b8d03cd19c84630c8f"
    },
    "50/0": {
     "name": "Metal4.drawing",
     "stack": "back end",
     "shapes": 49797,
     "digest": "addb7d35dddb56be6d26e84035fd5a926a7c9e8221d03046b7648061a5107741"
    },
    "50/2": {
     "name": "Metal4.pin",
     "stack": "back end",
     "shapes": 400,
     "digest": "77e2c7f489cfd657872d2483394e98effb438e47e091e2ee36c0989bcd4f6969"
    },
    "50/22": {
     "name": "Metal4.filler",
     "stack": "back end",
     "shapes": 21743,
     "digest": "336b61374c33a0a33b9eb1678724a6a31e2a062874e4518a5ee2fa4bec5b7c35"
    },
    "50/25": {
     "name": "Metal4.text",
     "stack": "back end",
     "shapes": 400,
     "digest": "781fb2474b6d676d9672cedb8a7ec3ae26d6d7c21989711d54f41e0951a23192"
    },
    "63/0": {
     "name": "TEXT.drawing",
     "stack": "base",
     "shapes": 796352,
     "digest": "be46c149fb695a7b460d355c1da8597df7fe18f7e86289af4e01364c820ba518"
    },
    "66/0": {
     "name": "Via4.drawing",
     "stack": "back end",
     "shapes": 137596,
     "digest": "e33c0c2c158184c94bb041e30a500a649faaa2486b623c2b53b04d59c388bdef"
    },
    "67/0": {
     "name": "Metal5.drawing",
     "stack": "back end",
     "shapes": 14950,
     "digest": "feae524a1a938c66c33589f1f46b18202a6b5dbebade950a5325437e82b32067"
    },
    "67/2": {
     "name": "Metal5.pin",
     "stack": "back end",
     "shapes": 28,
     "digest": "22845b1d7a31619bbd10a2283ecb86f1dbd3e1eb7423680c709bf9cbc1796743"
    },
    "67/22": {
     "name": "Metal5.filler",
     "stack": "back end",
     "shapes": 23243,
     "digest": "7a61ac99f2ff31cc59f245c596e8e40edf329ae4f9577b82f9bdf24c91ad7fa4"
    },
    "67/25": {
     "name": "Metal5.text",
     "stack": "back end",
     "shapes": 28,
     "digest": "fb1dcf17738e96d520e85891ce87f5b0dd20c1cd7a591d748840bfdd1cbb5f14"
    },
    "99/31": {
     "name": "Recog.diode",
     "stack": "base",
     "shapes": 80,
     "digest": "5d4d540b78114ae0ab2621e29a70bb65d1ed074c3ed4f54c61aa92e4895c6cbc"
    },
    "125/0": {
     "name": "TopVia1.drawing",
     "stack": "back end",
     "shapes": 7616,
     "digest": "0ba645586b5bbb3d8fdb91b2fe6c2af1e4de3f9851635e5d49ffe554d3ddfc34"
    },
    "126/0": {
     "name": "TopMetal1.drawing",
     "stack": "back end",
     "shapes": 2658,
     "digest": "73cb395928994101721d9c60cc66a1b8a0ac5bc069391f51954c1560daa5e108"
    },
    "126/2": {
     "name": "TopMetal1.pin",
     "stack": "back end",
     "shapes": 25,
     "digest": "8758b16bad25c4838d3c87115824901628a91d8c23cd2515c48c20190ba76f28"
    },
    "126/22": {
     "name": "TopMetal1.filler",
     "stack": "back end",
     "shapes": 3177,
     "digest": "68febafc0d31ca38053b7183982380bcbb40a9d221b9c8916f64d85fe128a04b"
    },
    "126/25": {
     "name": "TopMetal1.text",
     "stack": "back end",
     "shapes": 2,
     "digest": "d594d71c26ff896b773c80019d709e79214ad5cc363a713f9a473cadc4b0c349"
    },
    "189/4": {
     "name": "prBoundary.boundary",
     "stack": "base",
     "shapes": 47831,
     "digest": "7525f408e90902aa8eae5ede07fbd9203d4e384b334afac1e2d609e39569de19"
    }
   }
  }
 },
 "def": {
  "cluster": {
   "design": "lid_cluster",
   "units": 1000,
   "die": "( 0 0 ) ( 2517120 2105460 )",
   "components": 59454,
   "digest": "22faadaaf8e4b0348717215a840e11bccb395c245144ec10a9ce0c18c1f10d33",
   "tile_um": 250,
   "tiles": {
    "0_0": {
     "components": 1626,
     "digest": "f9621993e840d7dc7749d70e49b554f4701a27f4fe8b33b5af84689e2f2956cb"
    },
    "250_0": {
     "components": 4169,
     "digest": "c3ec70601365a2b611aa471a4a196bccec69a9ab813eb374edcf40e6803820af"
    },
    "500_0": {
     "components": 983,
     "digest": "409ac568c2e4aa71a530cecd1c4f04f0c4367a728ded864b81e5a8383d38883a"
    },
    "1500_0": {
     "components": 650,
     "digest": "db19901dc974e0bc915e0e03a114ac762d43d0299e53620e5c83935f7d2f89bf"
    },
    "250_250": {
     "components": 5054,
     "digest": "c71aaca2794fc953339e56b48ee513351b5a30b522d489c0496c890080dde244"
    },
    "500_250": {
     "components": 1146,
     "digest": "32de62e1416d15ce3b1cbacaa16e0562f058a88a72f62b84a395537ec455cc8a"
    },
    "1500_250": {
     "components": 726,
     "digest": "9994531692ed22add7a655f03e52871592ed7a63a701826c8140cd7ea41d663a"
    },
    "250_500": {
     "components": 4571,
     "digest": "7266ef363fe83226f2e1fc5d46574d6e2e1f2d9849c454460447ce57b25a07ce"
    },
    "500_500": {
     "components": 1006,
     "digest": "5820d74d1230feb5399714e843162b574d61f536ddfbd53ecbac80c5c237e56b"
    },
    "1500_500": {
     "components": 726,
     "digest": "9edeff636ce14df157307187a643da7445adc425cc4eae3fcb23069fd004e2a0"
    },
    "0_750": {
     "components": 1,
     "digest": "12a492f1bb74194c935bf3aa3abded101227a9189236ea9fa3e7ba7acbb7de25"
    },
    "250_750": {
     "components": 3474,
     "digest": "57de705fcb441cfd84ec758cba6bfc5b08c09d7d9190e3f2cd659ceaeaac9369"
    },
    "500_750": {
     "components": 1016,
     "digest": "89e7e73ba8d6e5c95bf55f92a05ba30e1ca5f6ccbe24c26e9c272ff0523421ba"
    },
    "1500_750": {
     "components": 739,
     "digest": "b1f42f98c4d48906f101e64194551afdc6740690ca69fb7a33906cb6ab866e0f"
    },
    "250_1000": {
     "components": 3307,
     "digest": "1e7b92ca132b8d7f4ddb4ad9a64e4f388a2a5dc53e9949a60bdbf7b9e2ab9a32"
    },
    "500_1000": {
     "components": 1481,
     "digest": "fdbe176f2363e030f17247ee84d87fa520c5bc9eb19ee383bc4ef6fdd59059d1"
    },
    "750_1000": {
     "components": 667,
     "digest": "2635af41448c86139b87a46621ddd2b1428f207545a78fde5bee4f7a7ba0f7cf"
    },
    "1000_1000": {
     "components": 626,
     "digest": "6bde14a07982687c27a6cd3d8f9a7b187bb7cd2654406ab9ffe7aff69f4a1fe1"
    },
    "1250_1000": {
     "components": 600,
     "digest": "6878ad9eac2c4e03abcb590d24e562c4cd4fb51491cd8bc1b10316a41eba497a"
    },
    "1500_1000": {
     "components": 1266,
     "digest": "5a9a7d9df32cab5942bacf20766f48c5d972282812b0c7b646bc2c5925d6ff80"
    },
    "1750_1000": {
     "components": 596,
     "digest": "874889cef44c865e5b84ad93ad17cbf8f9467fa24834ae723f1f9e5f39e3e6c8"
    },
    "2000_1000": {
     "components": 594,
     "digest": "57c1cefd0a20f68dfd1033e4b4bacbd645e92cc17a8b8eaa7eb88c39104410c7"
    },
    "2250_1000": {
     "components": 593,
     "digest": "b1762908d7659955b77a450c4402d56c076ae0f317f1bf069b98da073f4e6aad"
    },
    "0_1250": {
     "components": 1,
     "digest": "7967e13004e76c4fbe0c1a252aff8a6fb1fa7483fce856ea0ef65a74441b2de8"
    },
    "250_1250": {
     "components": 4554,
     "digest": "eaf7e342f08137e2a9ba749e7b518a4967c91b0218008a72154076dbafeb3e20"
    },
    "500_1250": {
     "components": 989,
     "digest": "2aa1279df981a00fcc13574c5957f07081c1545d341c497da0cafdfc3a0e9d7d"
    },
    "1500_1250": {
     "components": 726,
     "digest": "87c706ae8a7aca2e82c6bc1401023f28dcb8c201ecb1bf1e240a6f20e7e744c9"
    },
    "250_1500": {
     "components": 4846,
     "digest": "c8f82e6c945012e76943c5062dad42d7c07512c090653da8e4b074cb854f818a"
    },
    "500_1500": {
     "components": 1071,
     "digest": "959dc578bd89bbd93b8339be545962c648d38323d7eec4673dca0f570ffed438"
    },
    "1500_1500": {
     "components": 729,
     "digest": "c65246341ae57ce24760b2dd916bca568f647f33b52468e1b1b2c9a33d0c2b65"
    },
    "0_1750": {
     "components": 897,
     "digest": "5db74adea62e1a2188912276723ec731a6fb07bf61a78dbd60adabf2e5a54c47"
    },
    "250_1750": {
     "components": 5090,
     "digest": "6b9f195f548b06227f235fc8fa7c828bb089c83cff7cb51afa4b2ee289e020ed"
    },
    "500_1750": {
     "components": 1161,
     "digest": "279860df737a11359122b638b0873541453f16e7421d6236bbfe0aafacd5c6e5"
    },
    "1500_1750": {
     "components": 741,
     "digest": "5ee6e349303e2f68f2af3fa9e4fd8ffba7a633c4fe84e47d9a2cc14c65886510"
    },
    "0_2000": {
     "components": 1323,
     "digest": "eac3fc85ad8cdf3b1db47208a62e31a34332704d959eadbd009ab827189d3896"
    },
    "250_2000": {
     "components": 1208,
     "digest": "059227d54b481caa710547d5ff2867dd096b143e2d6d5d0ccf1fa66d203801ee"
    },
    "500_2000": {
     "components": 292,
     "digest": "3a6a0e4d86f2c65d84ddb555f1f208f9d8d940bfecc8533d480d3495bad92c95"
    },
    "1500_2000": {
     "components": 209,
     "digest": "b5b84012092f51da5894d38c898256ff87c2ad2d95b0a1dc5673410126bb1c52"
    }
   }
  }
 }
}
