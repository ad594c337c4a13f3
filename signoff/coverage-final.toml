# Coverage exclusions of the final revision
[[coverage.exclude]]
module = "rsqrt_table"
text = [
  "8'd64: scale", "8'd65: scale", "8'd66: scale", "8'd67: scale", "8'd68: scale", "8'd69: scale", "8'd70: scale", "8'd71: scale",
  "8'd72: scale", "8'd73: scale", "8'd74: scale", "8'd75: scale", "8'd76: scale", "8'd77: scale", "8'd78: scale", "8'd79: scale",
  "8'd80: scale", "8'd81: scale", "8'd82: scale", "8'd83: scale", "8'd84: scale", "8'd85: scale", "8'd86: scale", "8'd87: scale",
  "8'd88: scale", "8'd89: scale", "8'd90: scale", "8'd91: scale", "8'd92: scale", "8'd93: scale", "8'd94: scale", "8'd95: scale",
  "8'd96: scale", "8'd97: scale", "8'd98: scale", "8'd99: scale", "8'd100: scale", "8'd101: scale", "8'd102: scale", "8'd103: scale",
  "8'd104: scale", "8'd105: scale", "8'd106: scale", "8'd107: scale", "8'd108: scale", "8'd109: scale", "8'd110: scale", "8'd111: scale",
  "8'd112: scale", "8'd113: scale", "8'd114: scale", "8'd115: scale", "8'd116: scale", "8'd117: scale", "8'd118: scale", "8'd119: scale",
  "8'd120: scale", "8'd121: scale", "8'd122: scale", "8'd123: scale", "8'd124: scale", "8'd125: scale", "8'd126: scale", "8'd127: scale",
  "8'd128: scale", "8'd129: scale", "8'd130: scale", "8'd131: scale", "8'd132: scale", "8'd133: scale", "8'd134: scale", "8'd135: scale",
  "8'd136: scale", "8'd137: scale", "8'd138: scale", "8'd139: scale", "8'd140: scale", "8'd141: scale", "8'd142: scale", "8'd143: scale",
  "8'd144: scale", "8'd145: scale", "8'd146: scale", "8'd147: scale", "8'd148: scale", "8'd149: scale", "8'd150: scale", "8'd151: scale",
  "8'd152: scale", "8'd153: scale", "8'd154: scale", "8'd155: scale", "8'd156: scale", "8'd157: scale", "8'd158: scale", "8'd159: scale",
  "8'd160: scale", "8'd161: scale", "8'd162: scale", "8'd163: scale", "8'd164: scale", "8'd165: scale", "8'd166: scale", "8'd167: scale",
  "8'd168: scale", "8'd169: scale", "8'd170: scale", "8'd171: scale", "8'd172: scale", "8'd173: scale", "8'd174: scale", "8'd175: scale",
  "8'd176: scale", "8'd177: scale", "8'd178: scale", "8'd179: scale", "8'd180: scale", "8'd181: scale", "8'd182: scale", "8'd183: scale",
  "8'd184: scale", "8'd185: scale", "8'd186: scale", "8'd187: scale", "8'd188: scale", "8'd189: scale", "8'd190: scale", "8'd191: scale",
  "8'd192: scale", "8'd193: scale", "8'd194: scale", "8'd195: scale", "8'd196: scale", "8'd197: scale", "8'd198: scale", "8'd199: scale",
  "8'd200: scale", "8'd201: scale", "8'd202: scale", "8'd203: scale", "8'd204: scale", "8'd205: scale", "8'd206: scale", "8'd207: scale",
  "8'd208: scale", "8'd209: scale", "8'd210: scale", "8'd211: scale", "8'd212: scale", "8'd213: scale", "8'd214: scale", "8'd215: scale",
  "8'd216: scale", "8'd217: scale", "8'd218: scale", "8'd219: scale", "8'd220: scale", "8'd221: scale", "8'd222: scale", "8'd223: scale",
  "8'd224: scale", "8'd225: scale", "8'd226: scale", "8'd227: scale", "8'd228: scale", "8'd229: scale", "8'd230: scale", "8'd231: scale",
  "8'd232: scale", "8'd233: scale", "8'd234: scale", "8'd235: scale", "8'd236: scale", "8'd237: scale", "8'd238: scale", "8'd239: scale",
  "8'd240: scale", "8'd241: scale", "8'd242: scale", "8'd243: scale", "8'd244: scale", "8'd245: scale", "8'd246: scale", "8'd247: scale",
  "8'd248: scale", "8'd249: scale", "8'd250: scale", "8'd251: scale", "8'd252: scale", "8'd253: scale", "8'd254: scale", "8'd255: scale"
]
reason = "The index is min(255, variance >> 8) over 256 pixels of 0 to 255. With m the pixel sum over 256, that variance is at most 256 m - m^2 - 1/4, below 16,384, so no index above 63 is ever formed."
