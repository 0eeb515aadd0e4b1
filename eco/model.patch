--- a/model/keyer_model.py
+++ b/model/keyer_model.py
@@ -29,6 +29,7 @@
 CTRL_FILTER = 0x0002
 CTRL_MORPH_SHIFT = 2
 CTRL_SHADOW = 0x0010
+CTRL_INVERT = 0x0020
 CTRL_UPDATE = 0x8000
 
 # STATUS bits
@@ -65,7 +66,7 @@
 
 
 def settings_mask(htaps=HTAPS):
-    masks = {CTRL: 0x001F, CLIP: 0x03FF, GAIN: 0xFFFF, LINES: 0x0FFF,
+    masks = {CTRL: 0x003F, CLIP: 0x03FF, GAIN: 0xFFFF, LINES: 0x0FFF,
              SHADOW_X: 0x003F, SHADOW_Y: 0x0003, SHADOW_LEVEL: 0x00FF}
     for i in range(htaps):
         masks[HCOEF + i] = 0x0FFF
@@ -83,6 +84,7 @@
         self.filter_en = bool(ctrl & CTRL_FILTER)
         self.morph = (ctrl >> CTRL_MORPH_SHIFT) & 3
         self.shadow_en = bool(ctrl & CTRL_SHADOW)
+        self.invert = bool(ctrl & CTRL_INVERT)
         self.clip = registers[CLIP]
         self.gain = registers[GAIN]
         self.lines = registers[LINES]
@@ -101,7 +103,7 @@
 
     def key(self):
         return (self.enable, self.filter_en, self.morph, self.shadow_en,
-                self.clip, self.gain, self.lines, self.shadow_x,
+                self.invert, self.clip, self.gain, self.lines, self.shadow_x,
                 self.shadow_y, self.shadow_level, self.hcoef, self.vcoef)
 
 
@@ -167,6 +169,8 @@
     """
     luma = np.asarray(luma, dtype=np.int64)
     key = key_generator(luma, settings.clip, settings.gain)
+    if settings.invert:
+        key = 65535 - key
     if settings.filter_en:
         key = horizontal_filter(key, settings.hcoef)
         key = vertical_filter(key, settings.vcoef)
--- a/model/make_cases.py
+++ b/model/make_cases.py
@@ -857,6 +857,145 @@
     return case.build(directory, model)
 
 
+def invert_case(directory, model):
+    case = Case("invert", 19)
+    random = case.random
+    width, period, lines = 64, 96, 3
+    registers, erode = smooth_settings(lines, morph=1)
+    registers[km.SHADOW_X] = signed6(-4)
+    registers[km.SHADOW_Y] = 0
+    dilate = erode ^ (3 << km.CTRL_MORPH_SHIFT)
+    invert = km.CTRL_INVERT
+
+    # Every frame's corner pixels must tell the two key polarities apart
+    def frame(ctrl):
+        luma = noise_picture(random, lines, width)
+        luma[0, :3] = 1023
+        luma[-1, -3:] = 0
+        settings = km.Settings(registers | {km.CTRL: ctrl}, HTAPS)
+        flipped = km.Settings(registers | {km.CTRL: ctrl ^ invert}, HTAPS)
+        key, _, _ = km.frame_model(settings, luma)
+        other, _, _ = km.frame_model(flipped, luma)
+        for y, x in ((0, 0), (-1, -1)):
+            if key[y, x] == other[y, x]:
+                raise ValueError("invert: pixel (%d, %d) is the same with and "
+                                 "without invert" % (y, x))
+        return case.frame(luma, period)
+
+    def update(ctrl):
+        case.program_before(case.length, {}, ctrl)
+        return ctrl
+
+    # Invert on and off in alternate frames, erode then dilate
+    ctrl = erode | invert
+    case.program(4, registers, ctrl)
+    case.idle(700)
+    sof = frame(ctrl)
+    case.read(sof + QUIET_AFTER + 20, km.CTRL, intent=ctrl)
+    frame(update(erode))
+    ctrl = update(dilate | invert)
+
+    # CTRL write while PENDING is set, dropped
+    cycle = case.length - UPDATE_AHEAD + 10
+    case.read(cycle, km.CTRL, intent=ctrl | km.CTRL_UPDATE)
+    case.write(cycle, km.CTRL, dilate)
+    case.read(cycle, km.CTRL, intent=ctrl | km.CTRL_UPDATE)
+    case.read(cycle, km.STATUS, intent=(1 << km.PENDING)
+              | (1 << km.WRITE_DROPPED))
+    sof = frame(ctrl)
+    case.read(sof + QUIET_AFTER + 20, km.CTRL, intent=ctrl)
+    case.write(sof + QUIET_AFTER + 20, km.STATUS, 1 << km.WRITE_DROPPED)
+    case.read(sof + QUIET_AFTER + 20, km.STATUS, intent=0)
+    frame(update(dilate))
+
+    # Register reset alone keeps the staged bit
+    cycle = case.last_sof + QUIET_AFTER + 20
+    case.write(cycle, km.CTRL, erode | invert)
+    case.reset_reg(cycle + 20)
+    cycle += 20 + REG_RESET_CYCLES + 10
+    case.read(cycle, km.CTRL, intent=erode | invert)
+    case.idle(cycle + 20 + UPDATE_AHEAD + 2 * OPERATION_CYCLES - case.length)
+    ctrl = update(erode | invert)
+
+    # Pixel reset alone during output, then an update enables the keyer again
+    sof = frame(ctrl)
+    reset = sof + 3 * period + K + 20
+    case.reset_pix(reset)
+    case.idle(reset + PIX_RESET_CYCLES + 100 + UPDATE_AHEAD - case.length)
+    frame(update(erode | invert))
+
+    # Invert set with ENABLE low does nothing, then an update enables it
+    frame(update((dilate | invert) & ~km.CTRL_ENABLE))
+    frame(update(dilate | invert))
+    frame(update(dilate))
+
+    def status(cycle, bits):
+        case.read(cycle, km.STATUS, intent=bits)
+        case.write(cycle, km.STATUS, km.STICKY_MASK)
+        case.read(cycle, km.STATUS, intent=0)
+        if case.length < cycle + 40 + UPDATE_AHEAD + 40:
+            case.idle(cycle + 40 + UPDATE_AHEAD + 40 - case.length)
+
+    # Line 1 valid on its first sample only, and a stray SOL during the
+    # last issued line
+    update(erode | invert)
+    luma = noise_picture(random, lines, width)
+    luma[1, :2] = (1023, 0)
+    sof = case.line(luma[0], period, sof=True)
+    case.line(luma[1], period, valid=1)
+    case.line(luma[2], period)
+    case.idle(4 * period)
+    case.last_sof = sof
+    stray = sof + 5 * period + K + 30
+    case.mark(stray, km.STIM_VALID | km.STIM_SOL)
+    status(stray + STATUS_WAIT,
+           (1 << km.WIDTH_CHANGE) | (1 << km.EXTRA_LINE))
+
+    # An SOL too early, and no line after it until the next frame. The
+    # status is read again 200 cycles after the clear, because an error
+    # pulse that outlived its cycle would set the bit again by then.
+    luma = noise_picture(random, 2, width)
+    sof = case.line(luma[0], width + 20, sof=True)
+    case.line(luma[1][:8], period)
+    case.last_sof = sof
+    cycle = sof + width + 20 + STATUS_WAIT
+    case.read(cycle, km.STATUS, intent=1 << km.SHORT_PERIOD)
+    case.write(cycle, km.STATUS, km.STICKY_MASK)
+    case.read(cycle + 200, km.STATUS, intent=0)
+    case.idle(cycle + 240 - case.length)
+
+    # Flat key of 43004 through HCOEF[2] = 3 alone. The horizontal sum with
+    # its rounding constant sits 12 below the step from 31 to 32, so one
+    # wrong carry bit (32) in that product moves the port code from 0 to 1.
+    # Its SOF is early for the frame above.
+    registers = {km.HCOEF + i: 0 for i in range(HTAPS)}
+    registers.update({km.HCOEF + 2: 3, km.CLIP: 64, km.GAIN: 721})
+    case.idle(UPDATE_AHEAD + OPERATION_CYCLES * (len(registers) + 1) + 20)
+    ctrl = km.CTRL_ENABLE | km.CTRL_FILTER | invert
+    case.program_before(case.length, registers, ctrl)
+    sof = case.frame(np.full((lines, width), 189), period)
+    status(sof + QUIET_AFTER + 20, 1 << km.EARLY_SOF)
+
+    # SOF in the middle of issued line 0, taking an update that clears
+    # ENABLE, so no new line follows the cut
+    period_long = 420
+    luma = noise_picture(random, lines, width)
+    sof = case.line(luma[0], period_long, sof=True)
+    for row in range(1, lines):
+        case.line(luma[row], period_long)
+    case.last_sof = sof
+    early = sof + 3 * period_long + 20
+    case.program_before(early, {}, ctrl & ~km.CTRL_ENABLE)
+    case.idle(early - case.length)
+    case.frame(noise_picture(random, lines, width), period)
+    status(early + QUIET_AFTER + 20, 1 << km.EARLY_SOF)
+
+    case.idle(100)
+    case.read(case.length - 60, km.STATUS, intent=0)
+    case.read(case.length - 60, km.FRAMES)
+    return case.build(directory, model)
+
+
 def output_code(value):
     return np.minimum(1023, (value + 32) >> 6)
 
@@ -1027,6 +1166,7 @@
         "violations": lambda: violations_case(arguments.out, model),
         "datapath": lambda: datapath_case(arguments.out, model),
         "testmode": lambda: testmode_case(arguments.out, model),
+        "invert": lambda: invert_case(arguments.out, model),
     }
     for name, builder in builders.items():
         if arguments.only and name not in arguments.only:
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -54,6 +54,43 @@
     assert km.key_generator(np.array([[68]]), 64, 0xFFE5)[0, 0] == 0xFFE5
 
 
+# Key invert
+
+def inverted_key(luma, clip, gain):
+    settings = make_settings(ctrl=km.CTRL_ENABLE | km.CTRL_INVERT,
+                             clip=clip, gain=gain)
+    key, _, shaped = km.frame_model(settings, np.full((3, 64), luma))
+    return int(shaped[1, 10]), int(key[1, 10])
+
+
+def test_invert_black_gives_full_key():
+    assert inverted_key(64, 64, 0x100) == (0xFFFF, 1023)
+
+
+def test_invert_saturated_key_gives_zero():
+    # 876 x 2.0 saturates at 0xFFFF before the complement
+    assert inverted_key(940, 64, 0x200) == (0x0000, 0)
+
+
+def test_invert_mid_key():
+    # 0x4000 inverted is 0xBFFF, and 767.98 rounds up to 768
+    assert inverted_key(320, 64, 0x100) == (0xBFFF, 768)
+
+
+def test_invert_ahead_of_filter():
+    luma = np.full((3, 64), 64)
+    luma[:, 32:] = 320
+    plain = make_settings(ctrl=km.CTRL_ENABLE | km.CTRL_FILTER, clip=64)
+    inverted = make_settings(ctrl=km.CTRL_ENABLE | km.CTRL_FILTER
+                             | km.CTRL_INVERT, clip=64)
+    _, _, shaped = km.frame_model(plain, luma)
+    _, _, flipped = km.frame_model(inverted, luma)
+    # The taps 4095 and 1 sum to one, so flat areas pass the filter as is
+    assert shaped[1, [10, 50]].tolist() == [0, 0x4000]
+    assert flipped[1, [10, 50]].tolist() == [0xFFFF, 0xBFFF]
+    assert flipped[1, 31] == (4095 * 0xFFFF + 0xBFFF + 2048) >> 12
+
+
 # Rounding half up in each pass
 
 def test_horizontal_rounding_half_up():
