# Written by make eco2-except from build/eco2/flow/7_1_changes.txt
[frozen]
except = [
  '_120236_',
  '_129163_',
  '_129165_',
  '_129530_',
  '_130283_',
  '_130284_',
  '_130285_',
  '_130286_',
  '_130287_',
  'place16934',
]
