# written by eco/north_pins.tcl: the instances that the late change moves
[frozen]
except = [
    "input19662",
    "input19663",
    "input19664",
    "input19665",
    "input19666",
    "input19667",
    "input19668",
    "input19669",
    "input19670",
    "input19671",
    "input19672",
    "input19673",
    "input19674",
    "input19675",
    "input19676",
    "input19677",
    "input19678",
    "input19679",
    "input19680",
    "input19681",
    "input19682",
    "input19683",
    "input19684",
    "input19685",
    "input19686",
    "input19687",
    "input19688",
    "input19689",
    "input19690",
    "input19691",
    "input19692",
    "input19693",
    "input19694",
    "input19695",
    "input19696",
    "input19697",
    "input19698",
    "input19699",
    "input19700",
    "input19701",
    "input19702",
    "input19703",
    "input19704",
    "input19705",
    "input19706",
    "input19707",
    "input19708",
    "input19709",
    "input19710",
    "input19711",
    "input19712",
    "input19713",
    "input19714",
    "input19715",
    "input19716",
    "input19717",
    "input19718",
    "input19719",
    "input19720",
    "input19721",
    "input19722",
    "input19723",
    "input19724",
    "input19725",
    "input19726",
    "input19727",
    "output19741",
    "output19742",
    "output19743",
    "output19744",
    "output19745",
    "output19746",
    "output19747",
    "output19748",
    "output19749",
    "output19750",
    "output19751",
    "output19752",
    "output19753",
    "output19754",
    "output19755",
    "output19756",
    "output19757",
    "output19758",
    "output19759",
    "output19760",
    "output19761",
    "output19762",
    "output19763",
    "output19764",
    "output19765",
    "output19766",
    "output19767",
    "output19768",
    "output19769",
    "output19770",
    "output19771",
    "output19772",
    "output19773",
    "output19774",
    "output19775",
    "output19776",
    "output19777",
    "output19778",
    "output19779",
    "output19780",
    "output19781",
    "output19782",
    "output19783",
    "output19784",
    "output19785",
    "output19786",
    "output19787",
    "output19788",
    "output19789",
    "output19790",
    "output19791",
    "output19792",
    "output19793",
    "output19794",
    "output19795",
    "output19796",
    "output19797",
    "output19798",
    "output19799",
    "output19800",
    "output19801",
    "output19802",
    "output19803",
    "output19804",
    "output19805",
    "output19806",
]
