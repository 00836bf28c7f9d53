include = ["signoff/scc.limits.toml", "signoff/scc_eco_frozen.toml"]
name = "scc-eco"
design = "build/scc_eco/src/design.json"
patience = 3

[files]
synth = "build/scc_eco/synth/scc.v"
def = "build/scc_eco/final/scc.def"
gds = "build/scc_eco/final/scc.gds"

# the M9 feed points of the integration notes, as the power grid stage writes them (scripts/power_sources.py)
[power]
sources.VDD = [
  ["M9", 32.160, 25.360], ["M9", 32.160, 29.360], ["M9", 32.160, 33.360], ["M9", 32.160, 37.360],
  ["M9", 42.960, 25.360], ["M9", 42.960, 29.360], ["M9", 42.960, 33.360], ["M9", 42.960, 37.360],
  ["M9", 32.160, 68.560], ["M9", 32.160, 72.560], ["M9", 32.160, 76.560], ["M9", 32.160, 80.560],
  ["M9", 42.960, 68.560], ["M9", 42.960, 72.560], ["M9", 42.960, 76.560], ["M9", 42.960, 80.560],
  ["M9", 32.160, 111.760], ["M9", 32.160, 115.760], ["M9", 32.160, 119.760], ["M9", 32.160, 123.760],
  ["M9", 42.960, 111.760], ["M9", 42.960, 115.760], ["M9", 42.960, 119.760], ["M9", 42.960, 123.760],
  ["M9", 32.160, 154.960], ["M9", 32.160, 158.960], ["M9", 32.160, 162.960], ["M9", 32.160, 166.960],
  ["M9", 42.960, 154.960], ["M9", 42.960, 158.960], ["M9", 42.960, 162.960], ["M9", 42.960, 166.960],
  ["M9", 32.160, 198.160], ["M9", 32.160, 202.160], ["M9", 32.160, 206.160], ["M9", 32.160, 210.160],
  ["M9", 42.960, 198.160], ["M9", 42.960, 202.160], ["M9", 42.960, 206.160], ["M9", 42.960, 210.160],
  ["M9", 32.160, 241.360], ["M9", 32.160, 245.360], ["M9", 32.160, 249.360], ["M9", 32.160, 253.360],
  ["M9", 42.960, 241.360], ["M9", 42.960, 245.360], ["M9", 42.960, 249.360], ["M9", 42.960, 253.360],
  ["M9", 75.360, 25.360], ["M9", 75.360, 29.360], ["M9", 75.360, 33.360], ["M9", 75.360, 37.360],
  ["M9", 86.160, 25.360], ["M9", 86.160, 29.360], ["M9", 86.160, 33.360], ["M9", 86.160, 37.360],
  ["M9", 75.360, 68.560], ["M9", 75.360, 72.560], ["M9", 75.360, 76.560], ["M9", 75.360, 80.560],
  ["M9", 86.160, 68.560], ["M9", 86.160, 72.560], ["M9", 86.160, 76.560], ["M9", 86.160, 80.560],
  ["M9", 75.360, 111.760], ["M9", 75.360, 115.760], ["M9", 75.360, 119.760], ["M9", 75.360, 123.760],
  ["M9", 86.160, 111.760], ["M9", 86.160, 115.760], ["M9", 86.160, 119.760], ["M9", 86.160, 123.760],
  ["M9", 75.360, 154.960], ["M9", 75.360, 158.960], ["M9", 75.360, 162.960], ["M9", 75.360, 166.960],
  ["M9", 86.160, 154.960], ["M9", 86.160, 158.960], ["M9", 86.160, 162.960], ["M9", 86.160, 166.960],
  ["M9", 75.360, 198.160], ["M9", 75.360, 202.160], ["M9", 75.360, 206.160], ["M9", 75.360, 210.160],
  ["M9", 86.160, 198.160], ["M9", 86.160, 202.160], ["M9", 86.160, 206.160], ["M9", 86.160, 210.160],
  ["M9", 75.360, 241.360], ["M9", 75.360, 245.360], ["M9", 75.360, 249.360], ["M9", 75.360, 253.360],
  ["M9", 86.160, 241.360], ["M9", 86.160, 245.360], ["M9", 86.160, 249.360], ["M9", 86.160, 253.360],
  ["M9", 118.560, 25.360], ["M9", 118.560, 29.360], ["M9", 118.560, 33.360], ["M9", 118.560, 37.360],
  ["M9", 129.360, 25.360], ["M9", 129.360, 29.360], ["M9", 129.360, 33.360], ["M9", 129.360, 37.360],
  ["M9", 118.560, 68.560], ["M9", 118.560, 72.560], ["M9", 118.560, 76.560], ["M9", 118.560, 80.560],
  ["M9", 129.360, 68.560], ["M9", 129.360, 72.560], ["M9", 129.360, 76.560], ["M9", 129.360, 80.560],
  ["M9", 118.560, 111.760], ["M9", 118.560, 115.760], ["M9", 118.560, 119.760], ["M9", 118.560, 123.760],
  ["M9", 129.360, 111.760], ["M9", 129.360, 115.760], ["M9", 129.360, 119.760], ["M9", 129.360, 123.760],
  ["M9", 118.560, 154.960], ["M9", 118.560, 158.960], ["M9", 118.560, 162.960], ["M9", 118.560, 166.960],
  ["M9", 129.360, 154.960], ["M9", 129.360, 158.960], ["M9", 129.360, 162.960], ["M9", 129.360, 166.960],
  ["M9", 118.560, 198.160], ["M9", 118.560, 202.160], ["M9", 118.560, 206.160], ["M9", 118.560, 210.160],
  ["M9", 129.360, 198.160], ["M9", 129.360, 202.160], ["M9", 129.360, 206.160], ["M9", 129.360, 210.160],
  ["M9", 118.560, 241.360], ["M9", 118.560, 245.360], ["M9", 118.560, 249.360], ["M9", 118.560, 253.360],
  ["M9", 129.360, 241.360], ["M9", 129.360, 245.360], ["M9", 129.360, 249.360], ["M9", 129.360, 253.360],
  ["M9", 161.760, 25.360], ["M9", 161.760, 29.360], ["M9", 161.760, 33.360], ["M9", 161.760, 37.360],
  ["M9", 172.560, 25.360], ["M9", 172.560, 29.360], ["M9", 172.560, 33.360], ["M9", 172.560, 37.360],
  ["M9", 161.760, 68.560], ["M9", 161.760, 72.560], ["M9", 161.760, 76.560], ["M9", 161.760, 80.560],
  ["M9", 172.560, 68.560], ["M9", 172.560, 72.560], ["M9", 172.560, 76.560], ["M9", 172.560, 80.560],
  ["M9", 161.760, 111.760], ["M9", 161.760, 115.760], ["M9", 161.760, 119.760], ["M9", 161.760, 123.760],
  ["M9", 172.560, 111.760], ["M9", 172.560, 115.760], ["M9", 172.560, 119.760], ["M9", 172.560, 123.760],
  ["M9", 161.760, 154.960], ["M9", 161.760, 158.960], ["M9", 161.760, 162.960], ["M9", 161.760, 166.960],
  ["M9", 172.560, 154.960], ["M9", 172.560, 158.960], ["M9", 172.560, 162.960], ["M9", 172.560, 166.960],
  ["M9", 161.760, 198.160], ["M9", 161.760, 202.160], ["M9", 161.760, 206.160], ["M9", 161.760, 210.160],
  ["M9", 172.560, 198.160], ["M9", 172.560, 202.160], ["M9", 172.560, 206.160], ["M9", 172.560, 210.160],
  ["M9", 161.760, 241.360], ["M9", 161.760, 245.360], ["M9", 161.760, 249.360], ["M9", 161.760, 253.360],
  ["M9", 172.560, 241.360], ["M9", 172.560, 245.360], ["M9", 172.560, 249.360], ["M9", 172.560, 253.360],
  ["M9", 204.960, 25.360], ["M9", 204.960, 29.360], ["M9", 204.960, 33.360], ["M9", 204.960, 37.360],
  ["M9", 215.760, 25.360], ["M9", 215.760, 29.360], ["M9", 215.760, 33.360], ["M9", 215.760, 37.360],
  ["M9", 204.960, 68.560], ["M9", 204.960, 72.560], ["M9", 204.960, 76.560], ["M9", 204.960, 80.560],
  ["M9", 215.760, 68.560], ["M9", 215.760, 72.560], ["M9", 215.760, 76.560], ["M9", 215.760, 80.560],
  ["M9", 204.960, 111.760], ["M9", 204.960, 115.760], ["M9", 204.960, 119.760], ["M9", 204.960, 123.760],
  ["M9", 215.760, 111.760], ["M9", 215.760, 115.760], ["M9", 215.760, 119.760], ["M9", 215.760, 123.760],
  ["M9", 204.960, 154.960], ["M9", 204.960, 158.960], ["M9", 204.960, 162.960], ["M9", 204.960, 166.960],
  ["M9", 215.760, 154.960], ["M9", 215.760, 158.960], ["M9", 215.760, 162.960], ["M9", 215.760, 166.960],
  ["M9", 204.960, 198.160], ["M9", 204.960, 202.160], ["M9", 204.960, 206.160], ["M9", 204.960, 210.160],
  ["M9", 215.760, 198.160], ["M9", 215.760, 202.160], ["M9", 215.760, 206.160], ["M9", 215.760, 210.160],
  ["M9", 204.960, 241.360], ["M9", 204.960, 245.360], ["M9", 204.960, 249.360], ["M9", 204.960, 253.360],
  ["M9", 248.160, 25.360], ["M9", 248.160, 29.360], ["M9", 248.160, 33.360], ["M9", 248.160, 37.360],
  ["M9", 258.960, 25.360], ["M9", 258.960, 29.360], ["M9", 258.960, 33.360], ["M9", 258.960, 37.360],
  ["M9", 248.160, 68.560], ["M9", 248.160, 72.560], ["M9", 248.160, 76.560], ["M9", 248.160, 80.560],
  ["M9", 258.960, 68.560], ["M9", 258.960, 72.560], ["M9", 258.960, 76.560], ["M9", 258.960, 80.560],
  ["M9", 248.160, 111.760], ["M9", 248.160, 115.760], ["M9", 248.160, 119.760], ["M9", 248.160, 123.760],
  ["M9", 258.960, 111.760], ["M9", 258.960, 115.760], ["M9", 258.960, 119.760], ["M9", 258.960, 123.760],
  ["M9", 248.160, 154.960], ["M9", 248.160, 158.960], ["M9", 248.160, 162.960], ["M9", 248.160, 166.960],
  ["M9", 258.960, 154.960], ["M9", 258.960, 158.960], ["M9", 258.960, 162.960], ["M9", 258.960, 166.960],
  ["M9", 248.160, 198.160], ["M9", 248.160, 202.160], ["M9", 258.960, 198.160], ["M9", 258.960, 202.160],
  ["M9", 291.360, 25.360], ["M9", 291.360, 29.360], ["M9", 291.360, 33.360], ["M9", 291.360, 37.360],
  ["M9", 302.160, 25.360], ["M9", 302.160, 29.360], ["M9", 302.160, 33.360], ["M9", 302.160, 37.360],
  ["M9", 291.360, 68.560], ["M9", 291.360, 72.560], ["M9", 291.360, 76.560], ["M9", 291.360, 80.560],
  ["M9", 302.160, 68.560], ["M9", 302.160, 72.560], ["M9", 302.160, 76.560], ["M9", 302.160, 80.560],
  ["M9", 291.360, 111.760], ["M9", 291.360, 115.760], ["M9", 291.360, 119.760], ["M9", 291.360, 123.760],
  ["M9", 302.160, 111.760], ["M9", 302.160, 115.760], ["M9", 302.160, 119.760], ["M9", 302.160, 123.760],
  ["M9", 291.360, 154.960], ["M9", 291.360, 158.960], ["M9", 291.360, 162.960], ["M9", 291.360, 166.960],
  ["M9", 302.160, 154.960], ["M9", 302.160, 158.960], ["M9", 302.160, 162.960], ["M9", 302.160, 166.960],
  ["M9", 291.360, 198.160], ["M9", 291.360, 202.160], ["M9", 302.160, 198.160], ["M9", 302.160, 202.160],
  ["M9", 334.560, 25.360], ["M9", 334.560, 29.360], ["M9", 334.560, 33.360], ["M9", 334.560, 37.360],
  ["M9", 345.360, 25.360], ["M9", 345.360, 29.360], ["M9", 345.360, 33.360], ["M9", 345.360, 37.360],
  ["M9", 334.560, 68.560], ["M9", 334.560, 72.560], ["M9", 334.560, 76.560], ["M9", 334.560, 80.560],
  ["M9", 345.360, 68.560], ["M9", 345.360, 72.560], ["M9", 345.360, 76.560], ["M9", 345.360, 80.560],
  ["M9", 334.560, 111.760], ["M9", 334.560, 115.760], ["M9", 334.560, 119.760], ["M9", 334.560, 123.760],
  ["M9", 345.360, 111.760], ["M9", 345.360, 115.760], ["M9", 345.360, 119.760], ["M9", 345.360, 123.760],
  ["M9", 334.560, 154.960], ["M9", 334.560, 158.960], ["M9", 334.560, 162.960], ["M9", 334.560, 166.960],
  ["M9", 345.360, 154.960], ["M9", 345.360, 158.960], ["M9", 345.360, 162.960], ["M9", 345.360, 166.960],
  ["M9", 334.560, 198.160], ["M9", 334.560, 202.160], ["M9", 345.360, 198.160], ["M9", 345.360, 202.160],
  ["M9", 377.760, 25.360], ["M9", 377.760, 29.360], ["M9", 377.760, 33.360], ["M9", 377.760, 37.360],
  ["M9", 388.560, 25.360], ["M9", 388.560, 29.360], ["M9", 388.560, 33.360], ["M9", 388.560, 37.360],
  ["M9", 377.760, 68.560], ["M9", 377.760, 72.560], ["M9", 377.760, 76.560], ["M9", 377.760, 80.560],
  ["M9", 388.560, 68.560], ["M9", 388.560, 72.560], ["M9", 388.560, 76.560], ["M9", 388.560, 80.560],
  ["M9", 377.760, 111.760], ["M9", 377.760, 115.760], ["M9", 377.760, 119.760], ["M9", 377.760, 123.760],
  ["M9", 388.560, 111.760], ["M9", 388.560, 115.760], ["M9", 388.560, 119.760], ["M9", 388.560, 123.760],
  ["M9", 377.760, 154.960], ["M9", 377.760, 158.960], ["M9", 377.760, 162.960], ["M9", 377.760, 166.960],
  ["M9", 388.560, 154.960], ["M9", 388.560, 158.960], ["M9", 388.560, 162.960], ["M9", 388.560, 166.960],
  ["M9", 377.760, 198.160], ["M9", 377.760, 202.160], ["M9", 388.560, 198.160], ["M9", 388.560, 202.160],
]
sources.VSS = [
  ["M9", 37.560, 19.960], ["M9", 37.560, 23.960], ["M9", 37.560, 27.960], ["M9", 37.560, 31.960],
  ["M9", 48.360, 19.960], ["M9", 48.360, 23.960], ["M9", 48.360, 27.960], ["M9", 48.360, 31.960],
  ["M9", 37.560, 63.160], ["M9", 37.560, 67.160], ["M9", 37.560, 71.160], ["M9", 37.560, 75.160],
  ["M9", 48.360, 63.160], ["M9", 48.360, 67.160], ["M9", 48.360, 71.160], ["M9", 48.360, 75.160],
  ["M9", 37.560, 106.360], ["M9", 37.560, 110.360], ["M9", 37.560, 114.360], ["M9", 37.560, 118.360],
  ["M9", 48.360, 106.360], ["M9", 48.360, 110.360], ["M9", 48.360, 114.360], ["M9", 48.360, 118.360],
  ["M9", 37.560, 149.560], ["M9", 37.560, 153.560], ["M9", 37.560, 157.560], ["M9", 37.560, 161.560],
  ["M9", 48.360, 149.560], ["M9", 48.360, 153.560], ["M9", 48.360, 157.560], ["M9", 48.360, 161.560],
  ["M9", 37.560, 192.760], ["M9", 37.560, 196.760], ["M9", 37.560, 200.760], ["M9", 37.560, 204.760],
  ["M9", 48.360, 192.760], ["M9", 48.360, 196.760], ["M9", 48.360, 200.760], ["M9", 48.360, 204.760],
  ["M9", 37.560, 235.960], ["M9", 37.560, 239.960], ["M9", 37.560, 243.960], ["M9", 37.560, 247.960],
  ["M9", 48.360, 235.960], ["M9", 48.360, 239.960], ["M9", 48.360, 243.960], ["M9", 48.360, 247.960],
  ["M9", 37.560, 279.160], ["M9", 37.560, 283.160], ["M9", 48.360, 279.160], ["M9", 48.360, 283.160],
  ["M9", 80.760, 19.960], ["M9", 80.760, 23.960], ["M9", 80.760, 27.960], ["M9", 80.760, 31.960],
  ["M9", 91.560, 19.960], ["M9", 91.560, 23.960], ["M9", 91.560, 27.960], ["M9", 91.560, 31.960],
  ["M9", 80.760, 63.160], ["M9", 80.760, 67.160], ["M9", 80.760, 71.160], ["M9", 80.760, 75.160],
  ["M9", 91.560, 63.160], ["M9", 91.560, 67.160], ["M9", 91.560, 71.160], ["M9", 91.560, 75.160],
  ["M9", 80.760, 106.360], ["M9", 80.760, 110.360], ["M9", 80.760, 114.360], ["M9", 80.760, 118.360],
  ["M9", 91.560, 106.360], ["M9", 91.560, 110.360], ["M9", 91.560, 114.360], ["M9", 91.560, 118.360],
  ["M9", 80.760, 149.560], ["M9", 80.760, 153.560], ["M9", 80.760, 157.560], ["M9", 80.760, 161.560],
  ["M9", 91.560, 149.560], ["M9", 91.560, 153.560], ["M9", 91.560, 157.560], ["M9", 91.560, 161.560],
  ["M9", 80.760, 192.760], ["M9", 80.760, 196.760], ["M9", 80.760, 200.760], ["M9", 80.760, 204.760],
  ["M9", 91.560, 192.760], ["M9", 91.560, 196.760], ["M9", 91.560, 200.760], ["M9", 91.560, 204.760],
  ["M9", 80.760, 235.960], ["M9", 80.760, 239.960], ["M9", 80.760, 243.960], ["M9", 80.760, 247.960],
  ["M9", 91.560, 235.960], ["M9", 91.560, 239.960], ["M9", 91.560, 243.960], ["M9", 91.560, 247.960],
  ["M9", 80.760, 279.160], ["M9", 80.760, 283.160], ["M9", 91.560, 279.160], ["M9", 91.560, 283.160],
  ["M9", 123.960, 19.960], ["M9", 123.960, 23.960], ["M9", 123.960, 27.960], ["M9", 123.960, 31.960],
  ["M9", 134.760, 19.960], ["M9", 134.760, 23.960], ["M9", 134.760, 27.960], ["M9", 134.760, 31.960],
  ["M9", 123.960, 63.160], ["M9", 123.960, 67.160], ["M9", 123.960, 71.160], ["M9", 123.960, 75.160],
  ["M9", 134.760, 63.160], ["M9", 134.760, 67.160], ["M9", 134.760, 71.160], ["M9", 134.760, 75.160],
  ["M9", 123.960, 106.360], ["M9", 123.960, 110.360], ["M9", 123.960, 114.360], ["M9", 123.960, 118.360],
  ["M9", 134.760, 106.360], ["M9", 134.760, 110.360], ["M9", 134.760, 114.360], ["M9", 134.760, 118.360],
  ["M9", 123.960, 149.560], ["M9", 123.960, 153.560], ["M9", 123.960, 157.560], ["M9", 123.960, 161.560],
  ["M9", 134.760, 149.560], ["M9", 134.760, 153.560], ["M9", 134.760, 157.560], ["M9", 134.760, 161.560],
  ["M9", 123.960, 192.760], ["M9", 123.960, 196.760], ["M9", 123.960, 200.760], ["M9", 123.960, 204.760],
  ["M9", 134.760, 192.760], ["M9", 134.760, 196.760], ["M9", 134.760, 200.760], ["M9", 134.760, 204.760],
  ["M9", 123.960, 235.960], ["M9", 123.960, 239.960], ["M9", 123.960, 243.960], ["M9", 123.960, 247.960],
  ["M9", 134.760, 235.960], ["M9", 134.760, 239.960], ["M9", 134.760, 243.960], ["M9", 134.760, 247.960],
  ["M9", 123.960, 279.160], ["M9", 123.960, 283.160], ["M9", 134.760, 279.160], ["M9", 134.760, 283.160],
  ["M9", 167.160, 19.960], ["M9", 167.160, 23.960], ["M9", 167.160, 27.960], ["M9", 167.160, 31.960],
  ["M9", 177.960, 19.960], ["M9", 177.960, 23.960], ["M9", 177.960, 27.960], ["M9", 177.960, 31.960],
  ["M9", 167.160, 63.160], ["M9", 167.160, 67.160], ["M9", 167.160, 71.160], ["M9", 167.160, 75.160],
  ["M9", 177.960, 63.160], ["M9", 177.960, 67.160], ["M9", 177.960, 71.160], ["M9", 177.960, 75.160],
  ["M9", 167.160, 106.360], ["M9", 167.160, 110.360], ["M9", 167.160, 114.360], ["M9", 167.160, 118.360],
  ["M9", 177.960, 106.360], ["M9", 177.960, 110.360], ["M9", 177.960, 114.360], ["M9", 177.960, 118.360],
  ["M9", 167.160, 149.560], ["M9", 167.160, 153.560], ["M9", 167.160, 157.560], ["M9", 167.160, 161.560],
  ["M9", 177.960, 149.560], ["M9", 177.960, 153.560], ["M9", 177.960, 157.560], ["M9", 177.960, 161.560],
  ["M9", 167.160, 192.760], ["M9", 167.160, 196.760], ["M9", 167.160, 200.760], ["M9", 167.160, 204.760],
  ["M9", 177.960, 192.760], ["M9", 177.960, 196.760], ["M9", 177.960, 200.760], ["M9", 177.960, 204.760],
  ["M9", 167.160, 235.960], ["M9", 167.160, 239.960], ["M9", 167.160, 243.960], ["M9", 167.160, 247.960],
  ["M9", 177.960, 235.960], ["M9", 177.960, 239.960], ["M9", 177.960, 243.960], ["M9", 177.960, 247.960],
  ["M9", 167.160, 279.160], ["M9", 167.160, 283.160], ["M9", 177.960, 279.160], ["M9", 177.960, 283.160],
  ["M9", 210.360, 19.960], ["M9", 210.360, 23.960], ["M9", 210.360, 27.960], ["M9", 210.360, 31.960],
  ["M9", 221.160, 19.960], ["M9", 221.160, 23.960], ["M9", 221.160, 27.960], ["M9", 221.160, 31.960],
  ["M9", 210.360, 63.160], ["M9", 210.360, 67.160], ["M9", 210.360, 71.160], ["M9", 210.360, 75.160],
  ["M9", 221.160, 63.160], ["M9", 221.160, 67.160], ["M9", 221.160, 71.160], ["M9", 221.160, 75.160],
  ["M9", 210.360, 106.360], ["M9", 210.360, 110.360], ["M9", 210.360, 114.360], ["M9", 210.360, 118.360],
  ["M9", 221.160, 106.360], ["M9", 221.160, 110.360], ["M9", 221.160, 114.360], ["M9", 221.160, 118.360],
  ["M9", 210.360, 149.560], ["M9", 210.360, 153.560], ["M9", 210.360, 157.560], ["M9", 210.360, 161.560],
  ["M9", 221.160, 149.560], ["M9", 221.160, 153.560], ["M9", 221.160, 157.560], ["M9", 221.160, 161.560],
  ["M9", 210.360, 192.760], ["M9", 210.360, 196.760], ["M9", 210.360, 200.760], ["M9", 210.360, 204.760],
  ["M9", 221.160, 192.760], ["M9", 221.160, 196.760], ["M9", 221.160, 200.760], ["M9", 221.160, 204.760],
  ["M9", 210.360, 235.960], ["M9", 210.360, 239.960], ["M9", 210.360, 243.960], ["M9", 210.360, 247.960],
  ["M9", 210.360, 279.160], ["M9", 210.360, 283.160], ["M9", 253.560, 19.960], ["M9", 253.560, 23.960],
  ["M9", 253.560, 27.960], ["M9", 253.560, 31.960], ["M9", 264.360, 19.960], ["M9", 264.360, 23.960],
  ["M9", 264.360, 27.960], ["M9", 264.360, 31.960], ["M9", 253.560, 63.160], ["M9", 253.560, 67.160],
  ["M9", 253.560, 71.160], ["M9", 253.560, 75.160], ["M9", 264.360, 63.160], ["M9", 264.360, 67.160],
  ["M9", 264.360, 71.160], ["M9", 264.360, 75.160], ["M9", 253.560, 106.360], ["M9", 253.560, 110.360],
  ["M9", 253.560, 114.360], ["M9", 253.560, 118.360], ["M9", 264.360, 106.360], ["M9", 264.360, 110.360],
  ["M9", 264.360, 114.360], ["M9", 264.360, 118.360], ["M9", 253.560, 149.560], ["M9", 253.560, 153.560],
  ["M9", 253.560, 157.560], ["M9", 253.560, 161.560], ["M9", 264.360, 149.560], ["M9", 264.360, 153.560],
  ["M9", 264.360, 157.560], ["M9", 264.360, 161.560], ["M9", 253.560, 192.760], ["M9", 253.560, 196.760],
  ["M9", 253.560, 200.760], ["M9", 253.560, 204.760], ["M9", 264.360, 192.760], ["M9", 264.360, 196.760],
  ["M9", 264.360, 200.760], ["M9", 264.360, 204.760], ["M9", 296.760, 19.960], ["M9", 296.760, 23.960],
  ["M9", 296.760, 27.960], ["M9", 296.760, 31.960], ["M9", 307.560, 19.960], ["M9", 307.560, 23.960],
  ["M9", 307.560, 27.960], ["M9", 307.560, 31.960], ["M9", 296.760, 63.160], ["M9", 296.760, 67.160],
  ["M9", 296.760, 71.160], ["M9", 296.760, 75.160], ["M9", 307.560, 63.160], ["M9", 307.560, 67.160],
  ["M9", 307.560, 71.160], ["M9", 307.560, 75.160], ["M9", 296.760, 106.360], ["M9", 296.760, 110.360],
  ["M9", 296.760, 114.360], ["M9", 296.760, 118.360], ["M9", 307.560, 106.360], ["M9", 307.560, 110.360],
  ["M9", 307.560, 114.360], ["M9", 307.560, 118.360], ["M9", 296.760, 149.560], ["M9", 296.760, 153.560],
  ["M9", 296.760, 157.560], ["M9", 296.760, 161.560], ["M9", 307.560, 149.560], ["M9", 307.560, 153.560],
  ["M9", 307.560, 157.560], ["M9", 307.560, 161.560], ["M9", 296.760, 192.760], ["M9", 296.760, 196.760],
  ["M9", 296.760, 200.760], ["M9", 296.760, 204.760], ["M9", 307.560, 192.760], ["M9", 307.560, 196.760],
  ["M9", 307.560, 200.760], ["M9", 307.560, 204.760], ["M9", 339.960, 19.960], ["M9", 339.960, 23.960],
  ["M9", 339.960, 27.960], ["M9", 339.960, 31.960], ["M9", 350.760, 19.960], ["M9", 350.760, 23.960],
  ["M9", 350.760, 27.960], ["M9", 350.760, 31.960], ["M9", 339.960, 63.160], ["M9", 339.960, 67.160],
  ["M9", 339.960, 71.160], ["M9", 339.960, 75.160], ["M9", 350.760, 63.160], ["M9", 350.760, 67.160],
  ["M9", 350.760, 71.160], ["M9", 350.760, 75.160], ["M9", 339.960, 106.360], ["M9", 339.960, 110.360],
  ["M9", 339.960, 114.360], ["M9", 339.960, 118.360], ["M9", 350.760, 106.360], ["M9", 350.760, 110.360],
  ["M9", 350.760, 114.360], ["M9", 350.760, 118.360], ["M9", 339.960, 149.560], ["M9", 339.960, 153.560],
  ["M9", 339.960, 157.560], ["M9", 339.960, 161.560], ["M9", 350.760, 149.560], ["M9", 350.760, 153.560],
  ["M9", 350.760, 157.560], ["M9", 350.760, 161.560], ["M9", 339.960, 192.760], ["M9", 339.960, 196.760],
  ["M9", 339.960, 200.760], ["M9", 339.960, 204.760], ["M9", 350.760, 192.760], ["M9", 350.760, 196.760],
  ["M9", 350.760, 200.760], ["M9", 350.760, 204.760], ["M9", 383.160, 19.960], ["M9", 383.160, 23.960],
  ["M9", 383.160, 27.960], ["M9", 383.160, 31.960], ["M9", 393.960, 19.960], ["M9", 393.960, 23.960],
  ["M9", 393.960, 27.960], ["M9", 393.960, 31.960], ["M9", 383.160, 63.160], ["M9", 383.160, 67.160],
  ["M9", 383.160, 71.160], ["M9", 383.160, 75.160], ["M9", 393.960, 63.160], ["M9", 393.960, 67.160],
  ["M9", 393.960, 71.160], ["M9", 393.960, 75.160], ["M9", 383.160, 106.360], ["M9", 383.160, 110.360],
  ["M9", 383.160, 114.360], ["M9", 383.160, 118.360], ["M9", 393.960, 106.360], ["M9", 393.960, 110.360],
  ["M9", 393.960, 114.360], ["M9", 393.960, 118.360], ["M9", 383.160, 149.560], ["M9", 383.160, 153.560],
  ["M9", 383.160, 157.560], ["M9", 383.160, 161.560], ["M9", 393.960, 149.560], ["M9", 393.960, 153.560],
  ["M9", 393.960, 157.560], ["M9", 393.960, 161.560], ["M9", 383.160, 192.760], ["M9", 383.160, 196.760],
  ["M9", 383.160, 200.760], ["M9", 383.160, 204.760], ["M9", 393.960, 192.760], ["M9", 393.960, 196.760],
  ["M9", 393.960, 200.760], ["M9", 393.960, 204.760],
]

[[mode]]
name = "func"
sdc = ["constraints/scc_func.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/scc_capture.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/scc_shift.sdc"]

[[allow]]
what = "unread_input"
names = ["in_pos[29]", "in_pos[30]", "in_pos[31]"]
reason = "bits 31:29 of in_pos are zero by the interface and carry nothing"

# crossings between clk and ring_clk, and the asynchronous resets
[[crossing]]
scheme = "synchroniser"
from = ["u_regs.bank_ack", "u_regs.bank_req", "u_regs.snap_ack", "u_regs.snap_req"]
reason = "four-phase handshakes of the threshold bank and the counter snapshot, each bit through scc_sync"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_clock_reset.ring_sync_1", "u_clock_reset.ring_sync_2"]
reason = "ring reset pin, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_clock_reset.core_sync_1", "u_clock_reset.core_sync_2"]
reason = "core reset pin, asserted asynchronously and released through its two-stage synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_clock_reset.rst"]
reason = "core reset indication into the ring domain through scc_sync with reset value 1"

[[crossing]]
scheme = "qualified"
from = ["u_regs.snap_hold"]
to = ["u_regs.snap_blocks", "u_regs.snap_frames", "u_regs.snap_unlabeled", "u_regs.snap_text", "u_regs.snap_graphics",
  "u_regs.snap_video"]
reason = "counter snapshot held stable from request to acknowledge and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_regs.bank_hold"]
to = ["u_regs.bank_core"]
reason = "threshold bank held stable from request to acknowledge and taken on the synchronized request"

# memories: the kit ships no usable model for these, and its others OR writes together
[[macro]]
name = "fakeram7_64x256"
model = ["tb/macros/fakeram7_64x256.v"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.v"]

[[macro]]
name = "fakeram7_2048x39"
model = ["tb/macros/fakeram7_2048x39.v"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.v"]

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/fakeram_256x128.v"]

[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are swapped in and stitched after the floorplan"

# scan capture: both domains on scan_clk with scan_en low, so the paths between the core and ring
# domains are timed, hold included, on one clock through two trees; limits as for the shift clock
[[timing.clock]]
name = ["scan_clk"]
modes = ["capture"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.300]

[[timing.port]]
name = ["*"]
modes = ["capture"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]

# the ECO's own targets (doc/specification.rst, Release 1.2 ECO): added cells under 2% of release 1.1's 104,613
# placed cells, no cell of release 1.1 moved, rerouted nets under 2% of its 110,219 nets
[[goal]]
figure = "cells_added"
max = 2092

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 2204

# release 1.2's hand-off views in views_eco/, against those that make eco-views builds from the ECO database
[[rebuilt]]
committed = "views_eco/scc.lef"
built = "build/scc_eco/views/scc.lef"

[[rebuilt]]
committed = "views_eco/*.lib"
built = "build/scc_eco/views/*.lib"

[[rebuilt]]
committed = "views_eco/*.sdc"
built = "build/scc_eco/views/*.sdc"

[[rebuilt]]
committed = "views_eco/pins.csv"
built = "build/scc_eco/views/pins.csv"
