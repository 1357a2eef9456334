# Written by 'make eco-except' from build/vertex_finder_eco/5_3_eco.changes.
[frozen]
except = [
  "_109026_",
  "_109013_",
  "_118209_",
  "_118183_",
  "_118181_",
  "_118178_",
  "_118176_",
  "_118174_",
  "_118172_",
  "_118170_",
  "_118168_",
  "_118165_",
  "_118163_",
  "_118206_",
  "_118161_",
  "_118157_",
  "_118155_",
  "_118152_",
  "_118150_",
  "_118147_",
  "_118145_",
  "_118142_",
  "_118140_",
  "_118137_",
  "_118204_",
  "_118135_",
  "_138847_",
  "_118201_",
  "_118199_",
  "_118196_",
  "_118194_",
  "_118191_",
  "_118189_",
  "_118186_",
  "_110322_",
  "_110295_",
  "_110292_",
  "_110289_",
  "_110287_",
  "_110285_",
  "_110281_",
  "_110279_",
  "_110277_",
  "_110275_",
  "_110273_",
  "_110319_",
  "_110270_",
  "_110268_",
  "_110266_",
  "_110263_",
  "_110260_",
  "_110257_",
  "_110255_",
  "_110253_",
  "_110250_",
  "_110248_",
  "_110316_",
  "_110245_",
  "_138488_",
  "_110313_",
  "_110311_",
  "_110309_",
  "_110307_",
  "_110304_",
  "_110302_",
  "_110299_",
  "_109025_",
  "_109003_",
  "_109012_",
  "_118182_",
  "_118180_",
  "_118177_",
  "_118173_",
  "_118169_",
  "_118167_",
  "_118164_",
  "_118205_",
  "_118160_",
  "_118156_",
  "_118149_",
  "_138846_",
  "_118200_",
  "_118198_",
  "_118195_",
  "_118190_",
  "_118188_",
  "_110321_",
  "_110294_",
  "_110291_",
  "_110286_",
  "_110283_",
  "_110280_",
  "_110278_",
  "_110276_",
  "_110274_",
  "_110269_",
  "_110267_",
  "_110265_",
  "_110262_",
  "_110259_",
  "_110256_",
  "_110254_",
  "_110252_",
  "_110249_",
  "_110247_",
  "_110315_",
  "_110244_",
  "_138486_",
  "_138487_",
  "_110308_",
  "_110306_",
  "_110301_",
  "_110298_",
  "_109014_",
  "_109018_",
  "_109023_",
  "_109024_",
  "_109008_",
  "_109009_",
  "_109011_",
  "_118197_",
  "_110290_",
  "_110264_",
  "_110258_",
  "_110251_",
  "_110246_",
  "_110243_",
  "_110305_",
  "_110300_",
  "_110297_",
  "_109015_",
  "_109016_",
  "_109017_",
  "_109022_",
  "_109004_",
  "_109005_",
  "_109006_",
  "_109007_",
  "_110242_",
  "_109021_",
  "_110241_",
  "_109020_",
  "_110240_",
  "_109019_",
  "_110239_",
  "_110238_",
  "_110237_",
]
